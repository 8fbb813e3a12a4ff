// ============================================================================
// ownership_axis.cpp
// Every view box axis through setup and tile
// ============================================================================
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "Vrast_ownership_axis.h"
#include "ownership_rule.h"

using ownership::Axis;

namespace {

constexpr int BLOCKS = 512;
constexpr int MISMATCH_LINES = 10;

// floor((offset + 7) / 16) over every 16-bit offset
constexpr int PIXEL_OFFSET_LOW = -2048;
constexpr int PIXEL_OFFSET_HIGH = 2048;

uint64_t mismatches = 0;
const char *axis_name = "";

void report(const char *what, int first, int last, int offset, int scale, int got, int expected) {
    mismatches++;
    if (mismatches <= MISMATCH_LINES) {
        std::printf("MISMATCH axis %s %s blocks %d to %d pixel offset %d scale %d: rtl %d, rule %d\n", axis_name,
                    what, first, last, offset, scale, got, expected);
    }
}

uint32_t field(int value) {
    return static_cast<uint32_t>(value) & 0x1fff;
}

// One axis of the model under test, the other held on a nonempty box
struct Port {
    uint16_t *first;
    uint16_t *last;
    uint16_t *first_offset;
    uint16_t *last_offset;
    uint16_t *held_first;
    uint16_t *held_last;
    uint16_t *held_first_offset;
    uint16_t *held_last_offset;
    uint8_t *setup_first;
    uint8_t *setup_last;
    uint16_t *tile_first;
    uint16_t *tile_last;
    uint8_t *tile_empty;
};

}  // namespace

// Arguments: axis (cols or rows), part and part count, which split the
// pixel offsets
int main(int argc, char **argv) {
    if (argc != 4 || (std::strcmp(argv[1], "cols") != 0 && std::strcmp(argv[1], "rows") != 0)) {
        std::printf("MISMATCH axis usage: cols|rows part parts\n");
        return 2;
    }
    axis_name = argv[1];
    int part = std::atoi(argv[2]);
    int parts = std::atoi(argv[3]);
    auto model = std::make_unique<Vrast_ownership_axis>();
    Vrast_ownership_axis &m = *model;
    Port port;
    if (std::strcmp(axis_name, "cols") == 0) {
        port = {&m.col_first, &m.col_last, &m.col_first_offset, &m.col_last_offset,
                &m.row_first, &m.row_last, &m.row_first_offset, &m.row_last_offset,
                &m.setup_col_first, &m.setup_col_last, &m.tile_col_first, &m.tile_col_last, &m.tile_col_empty};
    } else {
        port = {&m.row_first, &m.row_last, &m.row_first_offset, &m.row_last_offset,
                &m.col_first, &m.col_last, &m.col_first_offset, &m.col_last_offset,
                &m.setup_row_first, &m.setup_row_last, &m.tile_row_first, &m.tile_row_last, &m.tile_row_empty};
    }
    uint64_t cases = 0;

    for (int offset = PIXEL_OFFSET_LOW + part; offset <= PIXEL_OFFSET_HIGH; offset += parts) {
        // The specification's offset in 1/16 pixel with this pixel offset
        int64_t view_offset = 16 * int64_t{offset} + 8;

        for (int scale = 0; scale < 3; scale++) {
            m.scale = scale;
            *port.first_offset = field(offset);
            *port.last_offset = field(offset + (8 >> scale) - 1);
            *port.held_first = 0;
            *port.held_last = 0;
            *port.held_first_offset = 0;
            *port.held_last_offset = field((8 >> scale) - 1);

            for (int first = 0; first < BLOCKS; first++) {
                *port.first = first;
                for (int last = first; last < BLOCKS; last++) {
                    *port.last = last;
                    m.eval();
                    Axis rule = ownership::view_axis(first, last, view_offset, scale);
                    cases++;

                    if (*port.tile_empty != rule.empty) {
                        report("tile empty", first, last, offset, scale, *port.tile_empty, rule.empty);
                    }
                    if (m.setup_nonempty != !rule.empty) {
                        report("setup nonempty", first, last, offset, scale, m.setup_nonempty, !rule.empty);
                    }
                    if (rule.empty) {
                        continue;
                    }
                    if (*port.tile_first != rule.first) {
                        report("tile first block", first, last, offset, scale, *port.tile_first, rule.first);
                    }
                    if (*port.tile_last != rule.last) {
                        report("tile last block", first, last, offset, scale, *port.tile_last, rule.last);
                    }
                    if (*port.setup_first != (rule.first >> 2)) {
                        report("setup first bin", first, last, offset, scale, *port.setup_first, rule.first >> 2);
                    }
                    if (*port.setup_last != (rule.last >> 2)) {
                        report("setup last bin", first, last, offset, scale, *port.setup_last, rule.last >> 2);
                    }
                }
            }
        }
    }
    std::printf("RESULT axis %s %llu %llu\n", axis_name, static_cast<unsigned long long>(cases),
                static_cast<unsigned long long>(mismatches));
    return mismatches ? 1 : 0;
}
