// ============================================================================
// ownership_rule.h
// View box and tile ownership as the specification states
// ============================================================================
#pragma once

#include <algorithm>
#include <cstdint>

namespace ownership {

constexpr int TILES = 8;
constexpr int VIEW_PIXELS = 4096;

inline int64_t floor_div(int64_t value, int64_t divisor) {
    int64_t quotient = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0))) {
        quotient--;
    }
    return quotient;
}

inline int64_t ceil_div(int64_t value, int64_t divisor) {
    return -floor_div(-value, divisor);
}

// ---- View box of one axis (Section 4.4) ----------------------------------

// Pixel offset of a view offset in 1/16 pixel, ceil((offset - 8) / 16)
inline int64_t pixel_offset(int64_t offset) {
    return ceil_div(offset - 8, 16);
}

struct Axis {
    bool empty;
    int first;
    int last;
};

// View blocks of canonical blocks first to last under an offset and scale
inline Axis view_axis(int first, int last, int64_t offset, int scale) {
    int64_t pixel_first = ceil_div(((int64_t{128} * first) >> scale) + offset - 8, 16);
    int64_t pixel_last = ceil_div(((int64_t{128} * (last + 1)) >> scale) + offset - 8, 16) - 1;
    pixel_first = std::max<int64_t>(pixel_first, 0);
    pixel_last = std::min<int64_t>(pixel_last, VIEW_PIXELS - 1);
    if (pixel_last < pixel_first) {
        return {true, 0, 0};
    }
    return {false, static_cast<int>(pixel_first >> 3), static_cast<int>(pixel_last >> 3)};
}

// ---- Tile arrangement and ownership (Section 4.6, Table 4) ---------------

struct Role {
    int mode;
    int view;
    int slot;
};

// Views code 0 to 3 stands for one to four views
inline Role tile_role(int views_code, int tile) {
    switch (views_code) {
    case 0:
        return {0, 0, tile};
    case 1:
        return {1, tile >> 2, tile & 3};
    default:
        return {2, tile >> 1, tile & 1};
    }
}

inline bool owns(int mode, int slot, int bin_col, int bin_row) {
    switch (mode) {
    case 0:
        return 4 * (bin_row % 2) + (bin_col % 4) == slot;
    case 1:
        return (bin_col + bin_row) % 4 == slot;
    default:
        return (bin_col + bin_row) % 2 == slot;
    }
}

// Ownership repeats every four bins on each axis in every mode, so four
// bins of a longer range already hold every case.
inline bool owns_bin_in(int mode, int slot, int col_first, int col_last, int row_first, int row_last) {
    for (int row = row_first; row <= std::min(row_last, row_first + 3); row++) {
        for (int col = col_first; col <= std::min(col_last, col_first + 3); col++) {
            if (owns(mode, slot, col, row)) {
                return true;
            }
        }
    }
    return false;
}

// Bit t of the tile mask for one view block box
inline bool tile_mask_bit(int views_code, int view_mask, int tile, const Axis &cols, const Axis &rows) {
    Role role = tile_role(views_code, tile);
    int effective = view_mask & ((1 << (views_code + 1)) - 1);
    if (!((effective >> role.view) & 1) || cols.empty || rows.empty) {
        return false;
    }
    return owns_bin_in(role.mode, role.slot, cols.first >> 2, cols.last >> 2, rows.first >> 2, rows.last >> 2);
}

}  // namespace ownership
