# ----------------------------------------------------------------------------
# wires.tcl
# A net's routing as a list of wire opcodes, and held nets as fixed shapes
# ----------------------------------------------------------------------------
# The ECO routes its changed nets in a session of their own (route.tcl) and
# copies the result into its database (splice.tcl). The two sessions share
# no database, so a wire travels as the decoder's opcodes, with layers, vias
# and terminals by name, and junctions by the index of the opcode they
# branch from.

# One opcode a list element: {kind args...}
proc wire_ops {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        set id [$decoder getJunctionId]
        switch $op \
            $odb::dbWireDecoder_PATH {
                lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend ops [list junction [$decoder getJunctionValue] \
                    [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_SHORT {
                lappend ops [list short [$decoder getJunctionValue] \
                    [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_VWIRE {
                lappend ops [list vwire [$decoder getJunctionValue] \
                    [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_POINT {
                lappend ops [list point $id {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend ops [list point_ext $id {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_VIA {
                lappend ops [list via $id [[$decoder getVia] getName]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend ops [list tech_via $id [[$decoder getTechVia] getName]]
            } $odb::dbWireDecoder_RECT {
                # The Tcl binding returns no rectangle: its four offsets are
                # the data of this opcode and the three after it.
                lappend ops [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                lappend ops [list bterm [[$decoder getBTerm] getName]]
            } $odb::dbWireDecoder_RULE {
                lappend ops [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
            } $odb::dbWireDecoder_END_DECODE {
                break
            } default {
                error "net [$net getName]: wire opcode $op is not handled"
            }
    }
    return $ops
}

# The path opcodes take the rule that follows them, if any
proc wire_encode {block net ops} {
    if {[$net getWire] ne "NULL"} {
        error "net [$net getName] has wires already"
    }
    set tech [[$block getDataBase] getTech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    set count [llength $ops]
    for {set i 0} {$i < $count} {incr i} {
        set op [lindex $ops $i]
        set args [lassign $op kind]
        switch $kind {
            path - junction - short - vwire {
                set rule ""
                set next [lindex $ops [expr {$i + 1}]]
                if {[lindex $next 0] eq "rule"} {
                    set rule [lindex $next 1]
                    incr i
                }
                if {$kind eq "path"} {
                    lassign $args layer_name type
                } else {
                    lassign $args junction layer_name type
                    if {![dict exists $ids $junction]} {
                        error "net [$net getName]: junction $junction names no point"
                    }
                    set junction [dict get $ids $junction]
                }
                set layer [$tech findLayer $layer_name]
                if {$layer eq "NULL"} {
                    error "net [$net getName]: no layer $layer_name"
                }
                if {$rule ne ""} {
                    set rule [wire_rule $block $net $rule $layer]
                }
                switch $kind {
                    path {
                        if {$rule eq ""} {
                            $encoder newPath $layer $type
                        } else {
                            $encoder newPath $layer $type $rule
                        }
                    }
                    junction {
                        if {$rule eq ""} {
                            $encoder newPath $junction $type
                        } else {
                            $encoder newPath $junction $type $rule
                        }
                    }
                    short {
                        if {$rule eq ""} {
                            $encoder newPathShort $junction $layer $type
                        } else {
                            $encoder newPathShort $junction $layer $type $rule
                        }
                    }
                    vwire {
                        if {$rule eq ""} {
                            $encoder newPathVirtualWire $junction $layer $type
                        } else {
                            $encoder newPathVirtualWire $junction $layer $type $rule
                        }
                    }
                }
            }
            point {
                lassign $args id x y
                dict set ids $id [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $args id x y ext
                dict set ids $id [$encoder addPoint $x $y $ext]
            }
            via {
                lassign $args id name
                set via [$block findVia $name]
                if {$via eq "NULL"} {
                    error "net [$net getName]: no via $name in the block"
                }
                dict set ids $id [$encoder addVia $via]
            }
            tech_via {
                lassign $args id name
                set via [$tech findVia $name]
                if {$via eq "NULL"} {
                    error "net [$net getName]: no via $name in the technology"
                }
                dict set ids $id [$encoder addTechVia $via]
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                lassign $args inst_name pin
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                    error "net [$net getName]: no pin $inst_name/$pin"
                }
                $encoder addITerm [$inst findITerm $pin]
            }
            bterm {
                set bterm [$block findBTerm [lindex $args 0]]
                if {$bterm eq "NULL"} {
                    error "net [$net getName]: no port [lindex $args 0]"
                }
                $encoder addBTerm $bterm
            }
            default {
                error "net [$net getName]: opcode $kind out of place"
            }
        }
    }
    $encoder end
}

# A path's rule is the non-default rule's entry for the path's layer
proc wire_rule {block net name layer} {
    set rule [$block findNonDefaultRule $name]
    if {$rule eq "NULL"} {
        set rule [[[$block getDataBase] getTech] findNonDefaultRule $name]
    }
    if {$rule eq "NULL"} {
        error "net [$net getName]: no rule $name"
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        error "net [$net getName]: rule $name has no entry for [$layer getName]"
    }
    return $layer_rule
}

# A held net's wire becomes fixed special wiring of the same shapes: the
# router keeps clear of it and leaves it as it lies.
proc wire_to_special {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net FIXED]
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
