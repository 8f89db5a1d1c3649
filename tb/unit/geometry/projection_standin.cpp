// C++ side of the projection stand-in: the model's projection from the normalized ray on
#include "geometry_tables.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <stdexcept>

namespace {

int64_t round_shift(int64_t value, int shift)
{
    if (shift <= 0)
        return value * (int64_t(1) << -shift);
    return (value + (int64_t(1) << (shift - 1))) >> shift;
}

int64_t saturate(int64_t value, int bits)
{
    int64_t high = (int64_t(1) << (bits - 1)) - 1;
    return std::clamp(value, -high - 1, high);
}

}  // namespace

extern "C" void projection_standin(long long qx, long long qy, long long qz, int k1, int k3, int k5, int k7, int k9, int center_x,
                                   int center_y, int scale_x, int scale_y, int width, int height, int* u_out,
                                   int* v_out, int* covered_out, int* h_out)
{
    // block normalization of the 40-bit rows to 24 bits, then the projection of the old model
    __int128 rows[3] = {qx, qy, qz};
    __int128 largest = 0;
    for (auto row : rows)
        largest = std::max(largest, row < 0 ? -row : row);
    if (largest == 0) {
        *u_out = 0;
        *v_out = 0;
        *covered_out = 0;
        *h_out = 0;
        return;
    }
    int length = 0;
    for (__int128 value = largest; value; value >>= 1)
        ++length;
    int shift = length - 23;
    int64_t normal[3];
    for (int axis = 0; axis < 3; ++axis)
        normal[axis] = shift > 0 ? saturate(int64_t((rows[axis] + (__int128(1) << (shift - 1))) >> shift), 24)
                                 : int64_t(rows[axis] * (__int128(1) << -shift));
    int nx = int(normal[0]), ny = int(normal[1]), nz = int(normal[2]);
    using namespace svm::geometry;
    const int iterations = tables::cordic_iterations;
    const int32_t poly[5] = {k1, k3, k5, k7, k9};

    int64_t x = int64_t(nx) * 16, y = int64_t(ny) * 16;
    bool flip = x < 0;
    if (flip) {
        x = -x;
        y = -y;
    }
    std::array<bool, tables::cordic_iterations> up{};
    for (int k = 0; k < iterations; ++k) {
        up[k] = y >= 0;
        int64_t next_x = up[k] ? x + (y >> k) : x - (y >> k);
        int64_t next_y = up[k] ? y - (x >> k) : y + (x >> k);
        x = next_x;
        y = next_y;
    }
    int64_t radial = x;

    int64_t axial = round_shift(int64_t(nz) * 16 * tables::cordic_gain_q24, 24);
    int64_t angle = 0;
    if (axial >= 0) {
        x = axial;
        y = radial;
    } else {
        x = radial;
        y = -axial;
        angle = tables::half_pi_q24;
    }
    for (int k = 0; k < iterations; ++k) {
        bool positive = y >= 0;
        int64_t next_x = positive ? x + (y >> k) : x - (y >> k);
        int64_t next_y = positive ? y - (x >> k) : y + (x >> k);
        angle += positive ? tables::arctangent[k] : -tables::arctangent[k];
        x = next_x;
        y = next_y;
    }
    angle = std::max<int64_t>(angle, 0);
    int64_t angle18 = std::min<int64_t>(round_shift(angle, 7), (int64_t(1) << 18) - 1);

    int64_t quarter = std::min<int64_t>(round_shift(angle18 * angle18, 18), (int64_t(1) << 18) - 1);
    int64_t partial = saturate(int64_t(poly[4]) << 10, 18);
    for (int term = 3; term >= 1; --term)
        partial = saturate((int64_t(poly[term]) << (2 * term + 2)) + round_shift(quarter * partial, 18), 18);
    int64_t correction = saturate(round_shift(quarter * partial, 18), 18);
    int64_t half = std::clamp<int64_t>(int64_t(poly[0]) * 2 + round_shift(correction, 1), 0, (int64_t(1) << 18) - 1);
    int64_t radius = int64_t(poly[0]) * angle18 * 4 + angle18 * correction;

    x = round_shift(radius * tables::cordic_inverse_gain_q24, 31);
    y = 0;
    for (int k = 0; k < iterations; ++k) {
        int64_t next_x = up[k] ? x - (y >> k) : x + (y >> k);
        int64_t next_y = up[k] ? y + (x >> k) : y - (x >> k);
        x = next_x;
        y = next_y;
    }
    if (flip) {
        x = -x;
        y = -y;
    }

    int64_t u = center_x + round_shift(int64_t(scale_x) * x, 28);
    int64_t v = center_y + round_shift(int64_t(scale_y) * y, 28);
    int64_t limit = int64_t(1) << 20;
    bool in_range = u >= -limit && u < limit && v >= -limit && v < limit;
    int64_t u21 = saturate(u, 21), v21 = saturate(v, 21);
    int64_t word = u21 >> 9, row = v21 >> 8;
    *u_out = int(u21);
    *v_out = int(v21);
    *covered_out = in_range && word >= 1 && word + 2 <= width / 2 - 1 && row >= 1 && row + 2 <= height - 1;
    // lens ~ r / sin a from h and the angle of this projection
    int64_t theta = angle18 >> 1;
    int64_t ratio;
    if (theta >= (int64_t(1) << 17)) {
        ratio = tables::angle_over_sine[512];
    } else {
        int64_t index = theta >> 8;
        int64_t base = tables::angle_over_sine[index];
        ratio = base + round_shift((tables::angle_over_sine[index + 1] - base) * (theta & 255), 8);
    }
    *h_out = int(round_shift(half * ratio, 17));
}
