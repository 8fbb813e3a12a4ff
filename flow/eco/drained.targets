# ----------------------------------------------------------------------------
# drained.targets
# Registers and ports whose logic the ECO replaces
# ----------------------------------------------------------------------------
# kind      name                                                clock as
register    drained                                             core_idle
register    u_config_slave.u_drained_status_sync.sync_stage1    u_config_slave.u_idle_status_sync.sync_stage1
register    u_config_slave.u_drained_status_sync.sync_stage2    u_config_slave.u_idle_status_sync.sync_stage2
port        ahb_hrdata[3]
