// ============================================================================
// ownership_path.cpp
// Commits and triangles through setup and the tile walkers
// ============================================================================
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <vector>

#include "Vrast_ownership_path.h"
#include "ownership_rule.h"
#include "verilated.h"

using ownership::Axis;
using ownership::TILES;

namespace {

constexpr int MISMATCH_LINES = 10;
constexpr int BINS = 128;
constexpr int BLOCKS = 512;

// Ticks from a triangle at the link to setup's entry and to the walker's
// test, and the triangles that drain the pipeline after a batch
constexpr int SETUP_DELAY = 4;
constexpr int TILE_DELAY = 5;
constexpr int DRAIN = TILE_DELAY;

Vrast_ownership_path *model;
uint64_t mismatches = 0;
uint64_t unsent = 0;

// ---- Bit fields of packed ports ---------------------------------------------

template <std::size_t WORDS>
uint64_t bits(const VlWide<WORDS> &value, int low, int width) {
    uint64_t result = 0;
    for (int bit = 0; bit < width; bit++) {
        int position = low + bit;
        result |= uint64_t{(value[position / 32] >> (position % 32)) & 1u} << bit;
    }
    return result;
}

uint64_t bits(uint64_t value, int low, int width) {
    return (value >> low) & ((uint64_t{1} << width) - 1);
}

template <std::size_t WORDS>
void set_bits(VlWide<WORDS> &value, int low, int width, uint64_t field) {
    for (int bit = 0; bit < width; bit++) {
        int position = low + bit;
        uint32_t mask = 1u << (position % 32);
        if ((field >> bit) & 1) {
            value[position / 32] |= mask;
        } else {
            value[position / 32] &= ~mask;
        }
    }
}

int64_t sign_extend(uint64_t value, int width) {
    uint64_t sign = uint64_t{1} << (width - 1);
    return static_cast<int64_t>((value ^ sign) - sign);
}

// Inputs settle with the clock low, where the clock gates' latches are open
void tick() {
    model->eval();
    model->clk = 1;
    model->eval();
    model->clk = 0;
    model->eval();
}

void fail_run(const char *message) {
    std::printf("MISMATCH path %s\n", message);
    std::exit(1);
}

// ---- Configuration ----------------------------------------------------------

struct Config {
    int views;
    int scale[4];
    int offset_x[4];
    int offset_y[4];
};

// config_t: views, cull, scale, offset_x, offset_y from bit 0
void commit(const Config &config) {
    auto &holding = model->holding_config;
    set_bits(holding, 0, 2, config.views);
    set_bits(holding, 2, 2, 0);
    for (int view = 0; view < 4; view++) {
        set_bits(holding, 4 + 2 * view, 2, config.scale[view]);
        set_bits(holding, 12 + 16 * view, 16, static_cast<uint16_t>(config.offset_x[view]));
        set_bits(holding, 76 + 16 * view, 16, static_cast<uint16_t>(config.offset_y[view]));
    }
    model->commit_request = 1;
    int ticks = 0;
    while (!model->commit_ack) {
        tick();
        if (++ticks > 16) {
            fail_run("commit not acknowledged within 16 cycles");
        }
    }
    model->commit_request = 0;
    ticks = 0;
    while (model->commit_ack) {
        tick();
        if (++ticks > 16) {
            fail_run("acknowledge held 16 cycles after the request fell");
        }
    }

    // Commit back to idle and the tile's two configuration stages
    for (int settle = 0; settle < 3; settle++) {
        tick();
    }
}

void report_config(const char *what, int index, int64_t got, int64_t expected, const Config &config) {
    mismatches++;
    if (mismatches <= MISMATCH_LINES) {
        std::printf("MISMATCH path config %s %d views code %d: rtl %lld, rule %lld\n", what, index, config.views,
                    static_cast<long long>(got), static_cast<long long>(expected));
    }
}

// setup_config_t: views, cull, scale, first_x, last_x, first_y, last_y
void check_config(const Config &config) {
    const auto &setup = model->setup_config;
    if (static_cast<int>(bits(setup, 0, 2)) != config.views) {
        report_config("setup views", 0, bits(setup, 0, 2), config.views, config);
    }
    for (int view = 0; view < 4; view++) {
        int width = 8 >> config.scale[view];
        int64_t first_x = ownership::pixel_offset(config.offset_x[view]);
        int64_t first_y = ownership::pixel_offset(config.offset_y[view]);
        if (static_cast<int>(bits(setup, 4 + 2 * view, 2)) != config.scale[view]) {
            report_config("setup scale of view", view, bits(setup, 4 + 2 * view, 2), config.scale[view], config);
        }
        int64_t got_first_x = sign_extend(bits(setup, 12 + 13 * view, 13), 13);
        int64_t got_last_x = sign_extend(bits(setup, 64 + 13 * view, 13), 13);
        int64_t got_first_y = sign_extend(bits(setup, 116 + 13 * view, 13), 13);
        int64_t got_last_y = sign_extend(bits(setup, 168 + 13 * view, 13), 13);
        if (got_first_x != first_x) {
            report_config("setup first x of view", view, got_first_x, first_x, config);
        }
        if (got_last_x != first_x + width - 1) {
            report_config("setup last x of view", view, got_last_x, first_x + width - 1, config);
        }
        if (got_first_y != first_y) {
            report_config("setup first y of view", view, got_first_y, first_y, config);
        }
        if (got_last_y != first_y + width - 1) {
            report_config("setup last y of view", view, got_last_y, first_y + width - 1, config);
        }
    }
    for (int tile = 0; tile < TILES; tile++) {
        ownership::Role role = ownership::tile_role(config.views, tile);
        int mode = static_cast<int>(bits(model->tile_mode, 2 * tile, 2));
        int slot = static_cast<int>(bits(model->tile_slot, 3 * tile, 3));
        int layer = static_cast<int>(bits(model->tile_layer, 2 * tile, 2));
        int scale = static_cast<int>(bits(model->tile_scale, 2 * tile, 2));
        int64_t offset_x = sign_extend(bits(model->tile_offset_x, 13 * tile, 13), 13);
        int64_t offset_y = sign_extend(bits(model->tile_offset_y, 13 * tile, 13), 13);
        if (mode != role.mode) {
            report_config("mode of tile", tile, mode, role.mode, config);
        }
        if (slot != role.slot) {
            report_config("slot of tile", tile, slot, role.slot, config);
        }
        if (layer != role.view) {
            report_config("view of tile", tile, layer, role.view, config);
        }
        if (scale != config.scale[role.view]) {
            report_config("scale of tile", tile, scale, config.scale[role.view], config);
        }
        if (offset_x != ownership::pixel_offset(config.offset_x[role.view])) {
            report_config("pixel offset x of tile", tile, offset_x,
                          ownership::pixel_offset(config.offset_x[role.view]), config);
        }
        if (offset_y != ownership::pixel_offset(config.offset_y[role.view])) {
            report_config("pixel offset y of tile", tile, offset_y,
                          ownership::pixel_offset(config.offset_y[role.view]), config);
        }
    }
}

// ---- Triangles ----------------------------------------------------------------

struct Case {
    int col_first;
    int col_last;
    int row_first;
    int row_last;
    int view_mask;
    unsigned setup_mask;
};

struct Batch {
    Config config;
    std::vector<Case> cases;
};

void report_case(const char *what, const Case &entry, int tile, const Config &config, long long got,
                 long long expected) {
    mismatches++;
    if (mismatches <= MISMATCH_LINES) {
        std::printf("MISMATCH path %s tile %d views code %d offset x %d y %d view mask %d canonical blocks %d to %d, "
                    "rows %d to %d: rtl %llx, rule %llx\n",
                    what, tile, config.views, config.offset_x[0], config.offset_y[0], entry.view_mask,
                    entry.col_first, entry.col_last, entry.row_first, entry.row_last, got, expected);
    }
}

// A right triangle whose canonical block box is the case's box. Its area
// and orientation do not matter, because the tile mask is written with
// every entry.
void present(const Case &entry, int tag) {
    auto &triangle = model->link_triangle;
    int x_low = 128 * entry.col_first;
    int x_high = std::min(128 * (entry.col_last + 1), 65535);
    int y_low = 128 * entry.row_first;
    int y_high = std::min(128 * (entry.row_last + 1), 65535);
    set_bits(triangle, 0, 16, x_low);
    set_bits(triangle, 16, 16, y_low);
    set_bits(triangle, 32, 16, x_high);
    set_bits(triangle, 48, 16, y_high);
    set_bits(triangle, 64, 16, x_low);
    set_bits(triangle, 80, 16, y_high);
    set_bits(triangle, 96, 10, tag);
    set_bits(triangle, 106, 4, entry.view_mask);
    model->link_valid = 1;
}

// Setup's entry of one case, read SETUP_DELAY ticks after it was presented
void take_setup(Case &entry, int tag) {
    if (static_cast<int>(model->setup_tag) != tag) {
        fail_run("setup entry out of step with the link");
    }
    entry.setup_mask = model->setup_tile_mask;
}

// Tile decisions of one case, read TILE_DELAY ticks after it was presented
void take_tiles(const Case &entry, int tag, const Config &config) {
    for (int tile = 0; tile < TILES; tile++) {
        if (static_cast<int>(bits(model->tile_tag, 10 * tile, 10)) != tag) {
            fail_run("tile ingress out of step with the link");
        }
        ownership::Role role = ownership::tile_role(config.views, tile);
        int scale = config.scale[role.view];
        Axis cols = ownership::view_axis(entry.col_first, entry.col_last, config.offset_x[role.view], scale);
        Axis rows = ownership::view_axis(entry.row_first, entry.row_last, config.offset_y[role.view], scale);
        bool rule_sent = ownership::tile_mask_bit(config.views, entry.view_mask, tile, cols, rows);
        bool rule_owned = !cols.empty && !rows.empty &&
                          ownership::owns_bin_in(role.mode, role.slot, cols.first >> 2, cols.last >> 2,
                                                 rows.first >> 2, rows.last >> 2);
        bool setup_sent = (entry.setup_mask >> tile) & 1;
        bool walker_owned = (model->tile_has_block >> tile) & 1;

        // The walker's box against the view block box
        uint64_t box = bits(model->tile_box, 36 * tile, 36);
        bool box_empty = cols.empty || rows.empty;
        uint64_t rule_box = box_empty ? ((uint64_t{511} << 18) | 511)
                                      : (uint64_t(rows.last) << 27) | (uint64_t(rows.first) << 18) |
                                            (uint64_t(cols.last) << 9) | uint64_t(cols.first);
        if (box != rule_box) {
            report_case("walker box (36 bits, hex)", entry, tile, config, static_cast<long long>(box),
                        static_cast<long long>(rule_box));
        }
        if (setup_sent != rule_sent) {
            report_case("setup tile mask", entry, tile, config, setup_sent, rule_sent);
        }
        if (walker_owned != rule_owned) {
            report_case("walker own block", entry, tile, config, walker_owned, rule_owned);
        }
        if (setup_sent && !walker_owned) {
            unsent++;
        }
    }
}

// Triangles of a batch one per cycle under one configuration
uint64_t run_batch(Batch &batch) {
    commit(batch.config);
    check_config(batch.config);
    size_t count = batch.cases.size();
    Case drain = {0, 0, 0, 0, 0, 0};
    for (size_t index = 0; index < count + DRAIN; index++) {
        const Case &entry = index < count ? batch.cases[index] : drain;
        present(entry, static_cast<int>(index & 1023));
        tick();
        if (index + 1 >= SETUP_DELAY && index + 1 - SETUP_DELAY < count) {
            size_t setup_index = index + 1 - SETUP_DELAY;
            take_setup(batch.cases[setup_index], static_cast<int>(setup_index & 1023));
        }
        if (index + 1 >= TILE_DELAY && index + 1 - TILE_DELAY < count) {
            size_t tile_index = index + 1 - TILE_DELAY;
            take_tiles(batch.cases[tile_index], static_cast<int>(tile_index & 1023), batch.config);
        }
    }
    model->link_valid = 0;
    return count;
}

Config plain_config(int views, int offset) {
    Config config = {views, {0, 0, 0, 0}, {offset, offset, offset, offset}, {offset, offset, offset, offset}};
    return config;
}

// Bin ranges of one axis: every first bin with spans 0 to 15, and every
// range that reaches either edge of the view. The blocks within the first
// and last bin vary with the case number.
std::vector<std::pair<int, int>> bin_ranges() {
    std::vector<std::pair<int, int>> ranges;
    for (int first = 0; first < BINS; first++) {
        for (int last = first; last < std::min(BINS, first + 16); last++) {
            ranges.push_back({first, last});
        }
        if (first + 16 < BINS) {
            ranges.push_back({first, BINS - 1});
        }
        if (first >= 16) {
            ranges.push_back({0, first});
        }
    }
    return ranges;
}

}  // namespace

// Argument: stage (config, bins or blocks) and views code
int main(int argc, char **argv) {
    if (argc != 3) {
        std::printf("MISMATCH path usage: config|bins|blocks views\n");
        return 2;
    }
    Verilated::commandArgs(argc, argv);
    auto owner = std::make_unique<Vrast_ownership_path>();
    model = owner.get();
    const char *stage = argv[1];
    int views = std::atoi(argv[2]);

    model->clk = 0;
    model->reset_n = 0;
    model->commit_request = 0;
    model->link_valid = 0;
    model->eval();
    for (int cycle = 0; cycle < 4; cycle++) {
        tick();
    }
    model->reset_n = 1;
    tick();

    uint64_t cases = 0;
    if (std::strcmp(stage, "config") == 0) {
        // Every 16-bit offset at every scale on every view and axis
        for (int scale = 0; scale < 3; scale++) {
            for (int offset = 0; offset < 65536; offset++) {
                Config config;
                config.views = (offset + scale) % 4;
                for (int view = 0; view < 4; view++) {
                    config.scale[view] = (scale + view) % 3;
                    config.offset_x[view] = static_cast<int16_t>(offset + 16411 * view);
                    config.offset_y[view] = static_cast<int16_t>(offset + 32768 + 16411 * view);
                }
                commit(config);
                check_config(config);
                cases++;
            }
        }
    } else if (std::strcmp(stage, "bins") == 0) {
        // Every range pair at full scale without offset, view mask 0xf
        auto ranges = bin_ranges();
        Batch batch = {plain_config(views, 0), {}};
        uint64_t number = 0;
        for (const auto &cols : ranges) {
            batch.cases.clear();
            for (const auto &rows : ranges) {
                int low = static_cast<int>(number & 3);
                int high = static_cast<int>((number >> 2) & 3);
                int col_first = 4 * cols.first + low;
                int col_last = 4 * cols.second + (cols.first == cols.second ? std::max(low, high) : high);
                int row_first = 4 * rows.first + high;
                int row_last = 4 * rows.second + (rows.first == rows.second ? std::max(low, high) : low);
                batch.cases.push_back({col_first, col_last, row_first, row_last, 0xf, 0});
                number++;
            }
            cases += run_batch(batch);
        }
    } else if (std::strcmp(stage, "blocks") == 0) {
        // Every block box within the first eight bins, every view mask; then
        // the same boxes moved off the view, which leaves them empty
        for (int offset : {0, -32768}) {
            Batch batch = {plain_config(views, offset), {}};
            uint64_t number = 0;
            for (int col_first = 0; col_first < 32; col_first++) {
                for (int col_last = col_first; col_last < 32; col_last++) {
                    batch.cases.clear();
                    for (int row_first = 0; row_first < 32; row_first++) {
                        for (int row_last = row_first; row_last < 32; row_last++) {
                            int mask = static_cast<int>(number % 16);
                            batch.cases.push_back({col_first, col_last, row_first, row_last, mask, 0});
                            number++;
                        }
                    }
                    cases += run_batch(batch);
                }
            }
        }
    } else {
        std::printf("MISMATCH path unknown stage %s\n", stage);
        return 2;
    }

    std::printf("RESULT path %s %d %llu %llu %llu\n", stage, views, static_cast<unsigned long long>(cases),
                static_cast<unsigned long long>(mismatches), static_cast<unsigned long long>(unsent));
    return (mismatches || unsent) ? 1 : 0;
}
