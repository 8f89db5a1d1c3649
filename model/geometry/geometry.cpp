#include "svm_geometry.h"
#include "svm_regs.h"
#include "geometry_tables.h"
#include "geometry_internal.h"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace svm::geometry {

int64_t round_shift(int64_t value, int shift)
{
    if (shift <= 0)
        return value * (int64_t(1) << -shift);
    if (shift >= 63)
        return 0;
    return (value + (int64_t(1) << (shift - 1))) >> shift;
}

int64_t saturate(int64_t value, int bits)
{
    int64_t high = (int64_t(1) << (bits - 1)) - 1;
    return std::clamp(value, -high - 1, high);
}

int64_t wrap(wide value, int bits)
{
    unsigned __int128 mask = ((unsigned __int128)1 << bits) - 1;
    unsigned __int128 low = (unsigned __int128)value & mask;
    if (low >> (bits - 1))
        return int64_t(wide(low) - (wide(1) << bits));
    return int64_t(low);
}

int bit_length(unsigned __int128 value)
{
    int length = 0;
    while (value) {
        ++length;
        value >>= 1;
    }
    return length;
}

int64_t multiply(int64_t a, int64_t b)
{
    auto fits = [](int64_t operand) { return operand >= -(operand_limit / 2) && operand < operand_limit; };
    if (!fits(a) || !fits(b))
        throw std::logic_error("multiplier operand out of 18 bits");
    return a * b;
}

int64_t multiply_long(int64_t a, int64_t b)
{
    if (a < -(operand_limit / 2) || a >= operand_limit || b < -(int64_t(1) << 35) || b >= (int64_t(1) << 36))
        throw std::logic_error("multiplier operand out of 18 by 36 bits");
    return a * b;
}

Normalized normalize(uint64_t value)
{
    Normalized result;
    result.shift = std::max(bit_length(value) - 18, 0);
    result.value = round_shift(int64_t(value), result.shift);
    if (result.value == operand_limit) {
        result.value = operand_limit / 2;
        ++result.shift;
    }
    return result;
}

namespace {

constexpr int64_t angle_infinite = int64_t(1) << 20;
constexpr int64_t operand_top = operand_limit - 1;

int64_t field(uint32_t word, unsigned width, bool is_signed)
{
    uint64_t value = word & ((uint64_t(1) << width) - 1);
    if (is_signed && (value >> (width - 1)))
        return int64_t(value) - (int64_t(1) << width);
    return int64_t(value);
}

constexpr int engine_bits = 25;
constexpr wide length_cap = (wide(1) << 48) - 1;

// the frame setup engine's sequential product, 25 by 41 bits, exact
wide engine_multiply(int64_t a, int64_t b)
{
    if (a < -(int64_t(1) << 24) || a >= (int64_t(1) << 24) || b < -(int64_t(1) << 40) || b >= (int64_t(1) << 40))
        throw std::logic_error("setup engine operand out of 25 by 41 bits");
    return wide(a) * b;
}

wide round_shift(wide value, int shift)
{
    if (shift <= 0)
        return value * (wide(1) << -shift);
    return (value + (wide(1) << (shift - 1))) >> shift;
}

// interpolation between the base and the end of one pair, the step unsigned
int64_t falling(const tables::Pair& pair, int64_t fraction, int bits)
{
    return pair.base - round_shift(multiply(pair.step, fraction), bits);
}

int64_t rising(const tables::Pair& pair, int64_t fraction, int bits)
{
    return pair.base + round_shift(multiply(pair.step, fraction), bits);
}

int64_t isqrt(uint64_t value)
{
    uint64_t root = uint64_t(std::sqrt(double(value)));
    while (root * root > value)
        --root;
    while ((root + 1) * (root + 1) <= value)
        ++root;
    return int64_t(root);
}

// keep ten significant bits of every row, for the planted ray fault
void coarsen(std::array<int64_t, 3>& rows)
{
    int64_t largest = 0;
    for (int64_t row : rows)
        largest = std::max(largest, row < 0 ? -row : row);
    int drop = bit_length(uint64_t(largest)) - 10;
    if (drop > 0)
        for (int64_t& row : rows)
            row = (row >> drop) << drop;
}

}  // namespace

int64_t sine_quarter(int64_t position)
{
    if (position >= (int64_t(1) << 22))
        return operand_top;
    int64_t value = rising(tables::sine[position >> 13], position & 8191, 13);
    return std::min(round_shift(value, 4), operand_top);
}

// root ~ 2^17 / sqrt(m) with length = m 2^exponent, m in [1, 4), exponent even
KeyRoot key_root(uint64_t length)
{
    KeyRoot result;
    result.exponent = (bit_length(length) - 1) & ~1;
    uint64_t mantissa = result.exponent >= 24 ? length >> (result.exponent - 24) : length << (24 - result.exponent);
    bool upper = mantissa >= (uint64_t(1) << 25);
    int index = upper ? 128 + int((mantissa - (uint64_t(1) << 25)) >> 18) : int((mantissa - (uint64_t(1) << 24)) >> 17);
    int64_t fraction = int64_t(mantissa >> (upper ? 8 : 7)) & 1023;
    result.root = falling(tables::key_rsqrt[index], fraction, 10);
    return result;
}

// u2.16 arc cosine of an s1.16 key, fine above 7/8
int64_t arc_cosine(int64_t key)
{
    key = std::clamp<int64_t>(key, -8192, 65536);
    if (key < 57344) {
        int64_t position = key + 8192;
        return falling(tables::acos[position >> 9], position & 511, 9);
    }
    int64_t position = key - 57344;
    return falling(tables::acos[128 + (position >> 5)], position & 31, 5);
}

// 2^32 / angle for a positive u2.16 angle
int64_t reciprocal(int64_t angle)
{
    int shift = 18 - bit_length(uint64_t(angle));
    int64_t mantissa = shift >= 0 ? angle << shift : angle >> -shift;
    int64_t value = falling(tables::reciprocal[(mantissa - (int64_t(1) << 17)) >> 10], mantissa & 1023, 10);
    return shift >= 2 ? value << (shift - 2) : value >> (2 - shift);
}

CameraRegisters CameraRegisters::read(const Registers& registers, int index)
{
    using namespace regs;
    CameraRegisters camera;
    uint32_t base = uint32_t(index) * CAM_ROTATION_STRIDE;
    for (int element = 0; element < 9; ++element)
        camera.rotation[element] = int32_t(field(registers.read(CAM_ROTATION_ADDR + base + element), 18, true));
    camera.center_x = int32_t(field(registers.read(CAM_CENTER_X_ADDR + base), 20, false));
    camera.center_y = int32_t(field(registers.read(CAM_CENTER_Y_ADDR + base), 20, false));
    camera.scale_x = int32_t(field(registers.read(CAM_SCALE_X_ADDR + base), 18, false));
    camera.scale_y = int32_t(field(registers.read(CAM_SCALE_Y_ADDR + base), 18, false));
    for (int term = 0; term < 5; ++term)
        camera.poly[term] = int32_t(field(registers.read(CAM_POLY_ADDR + base + term), 18, true));
    for (int axis = 0; axis < 3; ++axis)
        camera.position[axis] = int32_t(field(registers.read(CAM_POSITION_ADDR + base + axis), 16, true));
    camera.field_limit = int32_t(field(registers.read(CAM_FIELD_LIMIT_ADDR + base), 18, false));
    camera.enabled = registers.read(CAM_ENABLE_ADDR + base) & 1;
    return camera;
}

ProjectionDetail project_detail(const CameraRegisters& camera, const std::array<int64_t, 3>& rows, int camera_width,
                                int camera_height, ViewGeometry::Fault fault)
{
    ProjectionDetail result;

    // block normalization to 18-bit magnitudes
    std::array<uint64_t, 3> magnitude{};
    for (int axis = 0; axis < 3; ++axis) {
        int64_t row = wrap(rows[axis], row_bits);
        result.negative[axis] = row < 0;
        magnitude[axis] = uint64_t(row < 0 ? -row : row);
    }
    uint64_t largest = std::max({magnitude[0], magnitude[1], magnitude[2]});
    if (largest == 0)
        return result;
    int normal_shift = bit_length(largest) - 18;
    for (int axis = 0; axis < 3; ++axis)
        result.normal[axis] = std::min(round_shift(int64_t(magnitude[axis]), normal_shift), operand_top);
    if (fault == ViewGeometry::Fault::rotation)
        for (int64_t& component : result.normal)
            component = (component >> 10) << 10;
    const int64_t nx = result.normal[0], ny = result.normal[1], nz = result.normal[2];

    // inverse root of the squared length, mantissa in [1, 4)
    result.length = multiply(nx, nx) + multiply(ny, ny) + multiply(nz, nz);
    int exponent = result.length >= (int64_t(1) << 36) ? 36 : 34;
    result.half_exponent = exponent / 2;
    int64_t mantissa = result.length >> (exponent - 34);
    bool upper = mantissa >= (int64_t(1) << 35);
    int index = upper ? 256 + int((mantissa - (int64_t(1) << 35)) >> 27) : int((mantissa - (int64_t(1) << 34)) >> 26);
    int64_t fraction = (mantissa >> (upper ? 9 : 8)) & operand_top;
    result.root = std::min(round_shift(falling(tables::rsqrt[index], fraction, 18), 3), operand_top);
    if (fault == ViewGeometry::Fault::angle)
        result.root = (result.root >> 8) << 8;

    // cosine of the off-axis angle, 2^-20
    int64_t cosine = std::min(round_shift(multiply(nz, result.root), result.half_exponent - 2), int64_t(1) << 20);
    result.cosine = result.negative[2] ? -cosine : cosine;

    // a^2 / 4 and a / sin a, both tables read at the same place
    int64_t position = std::max<int64_t>(result.cosine + (int64_t(1) << 17), 0);
    int row;
    int64_t part;
    if (position < 5 * (int64_t(1) << 17)) {
        row = int(position >> 12);
        part = position & 4095;
    } else {
        row = 160 + int((position - 5 * (int64_t(1) << 17)) >> 13);
        part = (position >> 1) & 4095;
    }
    result.quarter = std::min(round_shift(falling(tables::angle_square[row], part, 12), 2), operand_top);
    result.over_sine = std::min(round_shift(falling(tables::angle_over_sine[row], part, 12), 3), operand_top);

    // odd polynomial as r / a, Horner in b = a^2 / 4 so that every step shrinks the rounding error
    const std::array<int32_t, 5>& k = camera.poly;
    int64_t partial = saturate(int64_t(k[4]) << 10, 18);
    for (int term = 3; term >= 1; --term)
        partial = saturate((int64_t(k[term]) << (2 * term + 2)) + round_shift(multiply(result.quarter, partial), 18), 18);
    int64_t tail = saturate(round_shift(multiply(result.quarter, partial), 18), 18);
    if (fault == ViewGeometry::Fault::polynomial)
        tail = (tail >> 8) << 8;
    result.ratio = int64_t(k[0]) * 4 + tail;

    // lens term r / sin a exact in 2^-35, h enters the multiplier less one half
    int64_t ratio_part = std::clamp<int64_t>(result.ratio - (int64_t(1) << 17), 0, operand_top);
    int64_t lens = std::min(multiply(result.over_sine, ratio_part) + (result.over_sine << 17), (int64_t(1) << 36) - 1);
    result.lens = std::min(round_shift(lens, 18), operand_top);

    // scale per unit of the normalized ray, rounded once
    result.gain = normalize(uint64_t(multiply_long(result.root, lens)));
    int64_t gain_x = multiply(camera.scale_x, result.gain.value);
    int64_t gain_y = multiply(camera.scale_y, result.gain.value);
    if (fault == ViewGeometry::Fault::scale) {
        gain_x = (gain_x >> 24) << 24;
        gain_y = (gain_y >> 24) << 24;
    }

    // source coordinates, s12.8
    int shift = 53 + result.half_exponent - result.gain.shift;
    int64_t offset_u = round_shift(multiply_long(nx, gain_x), shift);
    int64_t offset_v = round_shift(multiply_long(ny, gain_y), shift);
    int64_t u = camera.center_x + (result.negative[0] ? -offset_u : offset_u);
    int64_t v = camera.center_y + (result.negative[1] ? -offset_v : offset_v);
    int64_t limit = int64_t(1) << 20;
    bool in_range = u >= -limit && u < limit && v >= -limit && v < limit;
    result.u = int32_t(saturate(u, 21));
    result.v = int32_t(saturate(v, 21));
    int64_t word = result.u >> 9, line = result.v >> 8;
    result.inside = in_range && word >= 1 && word + 2 <= camera_width / 2 - 1 && line >= 1 &&
                    line + 2 <= camera_height - 1;
    result.valid = true;
    return result;
}

ProjectionResult project_rows(const Registers& registers, int camera, int64_t qx, int64_t qy, int64_t qz,
                              int camera_width, int camera_height)
{
    if (camera < 0 || camera >= cameras)
        throw std::invalid_argument("camera must be 0 to 3");
    ProjectionDetail detail = project_detail(CameraRegisters::read(registers, camera), {qx, qy, qz}, camera_width,
                                             camera_height, ViewGeometry::Fault::none);
    if (!detail.valid)
        return {};
    return {detail.u, detail.v, detail.inside, int32_t(detail.lens)};
}

ViewGeometry::ViewGeometry(const Registers& registers, int view, int camera_width, int camera_height,
                           unsigned dropped_mask)
    : camera_width_(camera_width), camera_height_(camera_height), dropped_(dropped_mask)
{
    if (view < 0 || view > 1)
        throw std::invalid_argument("view must be 0 or 1");
    using namespace regs;

    for (int index = 0; index < cameras; ++index)
        cameras_[index] = CameraRegisters::read(registers, index);

    uint32_t base = uint32_t(view) * VIEW_MODE_STRIDE;
    uint32_t mode_word = registers.read(VIEW_MODE_ADDR + base);
    uint32_t mode = mode_word & 3;
    view_enabled_ = ((mode_word >> 4) & 1) && mode != 3;
    mode_ = mode == 3 ? ViewMode::perspective : ViewMode(mode);
    for (int element = 0; element < 9; ++element)
        view_rotation_[element] = int32_t(field(registers.read(VIEW_ROTATION_ADDR + base + element), 18, true));
    focal_ = int32_t(field(registers.read(VIEW_FOCAL_ADDR + base), 20, false));
    center_x_ = int32_t(field(registers.read(VIEW_CENTER_X_ADDR + base), 20, false));
    center_y_ = int32_t(field(registers.read(VIEW_CENTER_Y_ADDR + base), 20, false));
    for (int axis = 0; axis < 2; ++axis) {
        ground_origin_[axis] = int32_t(field(registers.read(GROUND_ORIGIN_ADDR + base + axis), 24, true));
        ground_column_[axis] = int32_t(field(registers.read(GROUND_COLUMN_STEP_ADDR + base + axis), 24, true));
        ground_row_[axis] = int32_t(field(registers.read(GROUND_ROW_STEP_ADDR + base + axis), 24, true));
    }
    azimuth_ = uint32_t(field(registers.read(PANO_AZIMUTH_ADDR + base), 24, false));
    azimuth_step_ = int32_t(field(registers.read(PANO_AZIMUTH_STEP_ADDR + base), 24, true));
    slope_ = int32_t(field(registers.read(PANO_SLOPE_ADDR + base), 24, true));
    slope_step_ = int32_t(field(registers.read(PANO_SLOPE_STEP_ADDR + base), 24, true));
    // the channel budget allows at most 800 second samples a 1080p line and 500 a 720p line
    second_cap_ = std::min(uint32_t(field(registers.read(SECOND_CAP_ADDR + base), 12, false)),
                           view == 0 ? 800u : 500u);
    blend_band_ = int32_t(field(registers.read(BLEND_BAND_ADDR + base), 18, false));
    angle_min_ = int32_t(field(registers.read(ANGLE_MIN_ADDR + base), 18, false));

    // frame terms of every camera, start A, column B and line C of each row
    for (int index = 0; index < cameras; ++index) {
        const std::array<int32_t, 9>& r = cameras_[index].rotation;
        for (int row = 0; row < 3; ++row) {
            if (mode_ == ViewMode::perspective) {
                int64_t composed[3];
                for (int column = 0; column < 3; ++column) {
                    int64_t sum = 0;
                    for (int k = 0; k < 3; ++k)
                        sum += multiply(r[row * 3 + k], view_rotation_[k * 3 + column]);
                    composed[column] = round_shift(sum, 8);
                }
                column_[index][row] = composed[0];
                line_step_[index][row] = composed[1];
                wide start = engine_multiply(focal_, composed[2]) - engine_multiply(center_x_, composed[0]) -
                             engine_multiply(center_y_, composed[1]);
                start_[index][row] = wrap(round_shift(start, 8), row_bits);
            } else if (mode_ == ViewMode::ground) {
                const std::array<int32_t, 3>& position = cameras_[index].position;
                int64_t offset[3] = {int64_t(ground_origin_[0]) - 256 * position[0],
                                     int64_t(ground_origin_[1]) - 256 * position[1], -256 * int64_t(position[2])};
                wide column = 0, line = 0, start = 0;
                for (int k = 0; k < 2; ++k) {
                    column += engine_multiply(r[row * 3 + k], ground_column_[k]);
                    line += engine_multiply(r[row * 3 + k], ground_row_[k]);
                }
                for (int k = 0; k < 3; ++k)
                    start += engine_multiply(r[row * 3 + k], offset[k]);
                column_[index][row] = wrap(round_shift(column, 2), row_bits);
                line_step_[index][row] = wrap(round_shift(line, 2), row_bits);
                start_[index][row] = wrap(round_shift(start, 2), row_bits);
            }
        }
        field_reciprocal_[index] = reciprocal(std::max<int64_t>(cameras_[index].field_limit, 1));
    }

    // ground step length, worst of column and row, floor of the root
    uint64_t column2 = uint64_t(int64_t(ground_column_[0]) * ground_column_[0] + int64_t(ground_column_[1]) * ground_column_[1]);
    uint64_t row2 = uint64_t(int64_t(ground_row_[0]) * ground_row_[0] + int64_t(ground_row_[1]) * ground_row_[1]);
    ground_step_ = std::min(isqrt(std::max(column2, row2)), operand_top);
}

ViewGeometry::Ray ViewGeometry::ray(int camera, int x, int y) const
{
    Ray result;
    const std::array<int32_t, 9>& r = cameras_[camera].rotation;
    switch (mode_) {
    case ViewMode::perspective:
    case ViewMode::ground:
        for (int row = 0; row < 3; ++row) {
            int64_t line = wrap(wide(start_[camera][row]) + engine_multiply(y, line_step_[camera][row]), row_bits);
            result.rows[row] = wrap(wide(line) + wide(x) * column_[camera][row], row_bits);
        }
        break;
    case ViewMode::panorama: {
        uint32_t azimuth = uint32_t(int64_t(azimuth_) + int64_t(x) * azimuth_step_) & 0xffffff;
        uint32_t quadrant = azimuth >> 22;
        int64_t position = azimuth & 0x3fffff;
        int64_t sine = sine_quarter(position), cosine = sine_quarter((int64_t(1) << 22) - position);
        if (fault_ == Fault::ray) {
            sine = (sine >> 10) << 10;
            cosine = (cosine >> 10) << 10;
        }
        // magnitudes and signs of C and S by quadrant
        const int64_t magnitude[4][2] = {{cosine, sine}, {sine, cosine}, {cosine, sine}, {sine, cosine}};
        const int sign[4][2] = {{1, 1}, {-1, 1}, {-1, -1}, {1, -1}};
        int64_t slope = saturate(int64_t(slope_) + int64_t(y) * slope_step_, 24);
        for (int row = 0; row < 3; ++row) {
            int64_t across = sign[quadrant][0] * multiply(r[row * 3], magnitude[quadrant][0]) +
                             sign[quadrant][1] * multiply(r[row * 3 + 1], magnitude[quadrant][1]);
            result.rows[row] = wrap(wide(4) * across + engine_multiply(r[row * 3 + 2], slope), row_bits);
        }
        result.length = (uint64_t(1) << 40) + uint64_t(slope * slope);
        break;
    }
    }
    if (fault_ == Fault::ray && mode_ != ViewMode::panorama)
        coarsen(result.rows);

    // squared lengths, exact, 2^-16 px^2, 2^-16 mm^2 (saturated to 48 bits) or 2^-40
    if (mode_ == ViewMode::perspective) {
        int64_t across = int64_t(x) * 256 - center_x_, down = int64_t(y) * 256 - center_y_;
        result.length = uint64_t(across * across) + uint64_t(down * down) + uint64_t(int64_t(focal_) * focal_);
    } else if (mode_ == ViewMode::ground) {
        // the line's ground point is an engine operand, so a row step beyond the supported range
        // saturates it instead of overflowing the engine
        const std::array<int32_t, 3>& position = cameras_[camera].position;
        int64_t point[3] = {int64_t(ground_origin_[0]) - 256 * int64_t(position[0]),
                            int64_t(ground_origin_[1]) - 256 * int64_t(position[1]), -256 * int64_t(position[2])};
        for (int axis = 0; axis < 2; ++axis)
            point[axis] = saturate(point[axis] + int64_t(engine_multiply(y, ground_row_[axis])), engine_bits);

        // line start and first difference from the engine, second difference 2 |GC|^2
        int64_t column2 = int64_t(ground_column_[0]) * ground_column_[0] + int64_t(ground_column_[1]) * ground_column_[1];
        wide begin = 0, first = column2;
        for (int axis = 0; axis < 3; ++axis)
            begin += engine_multiply(point[axis], point[axis]);
        for (int axis = 0; axis < 2; ++axis)
            first += 2 * engine_multiply(point[axis], ground_column_[axis]);
        wide sum = begin + wide(x) * first + wide(x) * (x - 1) * column2;
        result.length = uint64_t(std::min(sum, length_cap));
    }
    result.valid = result.length > 0;
    return result;
}

void ViewGeometry::line_start(int y)
{
    if (y < line_)
        counters_ = Counters{};
    line_ = y;
    next_x_ = 0;
    line_seconds_ = 0;
    line_pitch_ = 0;
    if (mode_ != ViewMode::panorama)
        return;

    // angular pitch of the panorama line, 2^-20 rad per output pixel
    int64_t slope = saturate(int64_t(slope_) + int64_t(y) * slope_step_, 24);
    KeyRoot root = key_root((uint64_t(1) << 40) + uint64_t(slope * slope));
    int64_t cosine_slope = round_shift(root.root, root.exponent / 2 - 20);
    int64_t column = int64_t(round_shift(engine_multiply(std::abs(azimuth_step_), tables::two_pi_q16), 20));
    int64_t row = int64_t(round_shift(engine_multiply(std::abs(slope_step_), cosine_slope), 17));
    line_pitch_ = std::min(int64_t(round_shift(engine_multiply(cosine_slope, std::max(column, row)), 17)), operand_top);
}

PixelSamples ViewGeometry::pixel(int x, int y)
{
    if (y != line_)
        line_start(y);
    if (x != next_x_)
        throw std::logic_error("pixel() must be called in raster order");
    next_x_ = x + 1;

    PixelSamples result;
    if (!view_enabled_)
        return result;

    // rank the enabled cameras by the cosine of the off-axis angle
    const int unit = mode_ == ViewMode::ground ? 14 : 16;
    std::array<Ray, cameras> rays;
    std::array<KeyRoot, cameras> roots;
    std::array<int64_t, cameras> key{}, theta{};
    std::array<int, cameras> order{};
    int enabled = 0;
    for (int camera = 0; camera < cameras; ++camera) {
        if (!cameras_[camera].enabled)
            continue;
        rays[camera] = ray(camera, x, y);
        if (!rays[camera].valid)
            continue;
        roots[camera] = key_root(rays[camera].length);
        int64_t z = saturate(round_shift(rays[camera].rows[2], roots[camera].exponent / 2 + unit - 16), 18);
        key[camera] = std::clamp<int64_t>(round_shift(multiply(z, roots[camera].root), 17), -65536, 65536);
        order[enabled++] = camera;
    }
    std::stable_sort(order.begin(), order.begin() + enabled, [&](int a, int b) { return key[a] > key[b]; });
    for (int rank = 0; rank < std::min(enabled, 3); ++rank)
        theta[order[rank]] = arc_cosine(key[order[rank]]);
    if (enabled == 0) {
        ++counters_.substituted;
        return result;
    }

    int nearest = order[0];
    result.sample[0].camera = uint8_t(nearest);
    if ((dropped_ >> nearest) & 1) {
        result.kind = Kind::gray;
        ++counters_.gray;
        return result;
    }

    // the cut's reciprocal is the larger of the shared one and the camera's field limit
    int64_t third = enabled >= 3 ? theta[order[2]] : angle_infinite;
    int64_t shared_cut = std::min(theta[nearest] + blend_band_, third);
    int64_t shared_reciprocal = reciprocal(std::max<int64_t>(shared_cut, 1));
    auto angular = [&](int camera) -> int64_t {
        int64_t cut = std::min<int64_t>(shared_cut, cameras_[camera].field_limit);
        int64_t angle = std::max({theta[camera], int64_t(angle_min_), int64_t(1)});
        int64_t raw = 0;
        if (angle < cut)
            raw = std::max<int64_t>(reciprocal(angle) - std::max(shared_reciprocal, field_reciprocal_[camera]), 0);

        // a zero band, a band below ANGLE_MIN or a triple point leaves every cut at theta_1, so the
        // nearest camera keeps one LSB inside its field limit and the pixel is not substituted
        if (camera == nearest && theta[camera] < cameras_[camera].field_limit)
            raw = std::max<int64_t>(raw, 1);
        return raw;
    };

    auto weight = [&](int camera, const ProjectionDetail& projection, int64_t raw) -> int64_t {
        if (!projection.valid || !projection.inside || raw <= 0)
            return 0;
        const CameraRegisters& source = cameras_[camera];
        const KeyRoot& root = roots[camera];
        int64_t pitch = 0;
        if (mode_ == ViewMode::perspective)
            pitch = std::min(round_shift(root.root, root.exponent / 2 - 11), operand_top);
        else if (mode_ == ViewMode::ground)
            pitch = std::min(round_shift(multiply(ground_step_, root.root), root.exponent / 2 - 3), operand_top);
        else
            pitch = line_pitch_;
        int64_t scale = std::max(source.scale_x, source.scale_y);
        int64_t per_radian = std::min(round_shift(multiply(scale, pitch), 16), operand_top);
        int64_t minification = round_shift(multiply(projection.lens, per_radian), 17);
        int64_t factor = minification >= 8192 ? 0 : minification <= 7168 ? 256 : (8192 - minification) >> 2;
        return (raw * factor) >> 8;
    };

    auto project = [&](int camera) {
        return project_detail(cameras_[camera], rays[camera].rows, camera_width_, camera_height_, fault_);
    };

    int64_t first_raw = angular(nearest);
    ProjectionDetail first = project(nearest);
    int64_t first_weight = weight(nearest, first, first_raw);

    int second = -1;
    int64_t second_weight = 0;
    ProjectionDetail other;
    if (enabled >= 2 && !((dropped_ >> order[1]) & 1)) {
        int64_t second_raw = angular(order[1]);
        if (second_raw > 0) {
            if (line_seconds_ < second_cap_) {
                ++line_seconds_;
                second = order[1];
                other = project(second);
                second_weight = weight(second, other, second_raw);
            } else {
                result.capped = true;
                ++counters_.capped;
            }
        }
    }

    if (first_weight == 0 && second_weight == 0) {
        ++counters_.substituted;
        return result;
    }
    result.kind = Kind::fetch;
    int64_t share = weight_one;
    if (first_weight > 0 && second_weight > 0) {
        int64_t total = first_weight + second_weight;
        share = (first_weight * weight_one + total / 2) / total;
    } else if (first_weight == 0) {
        share = 0;
    }
    if (share == 0) {
        result.sample[0] = {uint8_t(second), other.u, other.v, uint16_t(weight_one)};
        return result;
    }
    result.sample[0] = {uint8_t(nearest), first.u, first.v, uint16_t(share)};
    if (share < weight_one) {
        result.count = 2;
        result.sample[1] = {uint8_t(second), other.u, other.v, uint16_t(weight_one - share)};
    }
    return result;
}

}  // namespace svm::geometry
