#pragma once
#include "svm_geometry.h"

namespace svm::geometry {

using wide = __int128;

constexpr int row_bits = 40;
constexpr int operand_limit = 1 << 18;

int64_t round_shift(int64_t value, int shift);
int64_t saturate(int64_t value, int bits);
int64_t wrap(wide value, int bits);
int bit_length(unsigned __int128 value);

// one MULT18X18D, each operand 18-bit signed or 18-bit unsigned
int64_t multiply(int64_t a, int64_t b);

// two MULT18X18D, 18 bits by at most 36 bits
int64_t multiply_long(int64_t a, int64_t b);

// a value below 2^18 and its right shift, rounded; a carry out of the rounding shifts once more
struct Normalized {
    int64_t value = 0;
    int shift = 0;
};
Normalized normalize(uint64_t value);

// every intermediate of one projection, for the error budget
struct ProjectionDetail {
    bool valid = false;
    std::array<int64_t, 3> normal{};
    std::array<bool, 3> negative{};
    int64_t length = 0;
    int half_exponent = 0;
    int64_t root = 0;
    int64_t cosine = 0;
    int64_t quarter = 0;
    int64_t over_sine = 0;
    int64_t ratio = 0;
    int64_t lens = 0;
    Normalized gain;
    int32_t u = 0, v = 0;
    bool inside = false;
};

ProjectionDetail project_detail(const CameraRegisters& camera, const std::array<int64_t, 3>& rows, int camera_width,
                                int camera_height, ViewGeometry::Fault fault);

// root ~ 2^17 / sqrt(m) with length = m 2^exponent, m in [1, 4), exponent even
struct KeyRoot {
    int64_t root = 0;
    int exponent = 0;
};
KeyRoot key_root(uint64_t length);

// u2.16 arc cosine of an s1.16 key, and 2^32 / angle for a positive u2.16 angle
int64_t arc_cosine(int64_t key);
int64_t reciprocal(int64_t angle);

// quarter-wave sine magnitude u0.18 of a 22-bit position, 2^22 giving 2^18 - 1
int64_t sine_quarter(int64_t position);

// real-valued polynomial radius, its slope and r / a as a function of a^2
double poly_radius(const std::array<int32_t, 5>& poly, double angle);
double poly_slope(const std::array<int32_t, 5>& poly, double angle);
double poly_ratio(const std::array<int32_t, 5>& poly, double square);

}  // namespace svm::geometry
