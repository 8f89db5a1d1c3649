#include "svm_geometry.h"
#include "geometry_internal.h"

#include <algorithm>
#include <cmath>

namespace svm::geometry {

namespace {

constexpr double pi = 3.14159265358979323846;

double norm(const double vector[3])
{
    return std::sqrt(vector[0] * vector[0] + vector[1] * vector[1] + vector[2] * vector[2]);
}

double angle_between(const double a[3], const double b[3])
{
    double cross[3] = {a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]};
    double dot = a[0] * b[0] + a[1] * b[1] + a[2] * b[2];
    return std::atan2(norm(cross), dot);
}

}  // namespace

double poly_radius(const std::array<int32_t, 5>& poly, double angle)
{
    double square = angle * angle, sum = 0;
    for (int term = 4; term >= 0; --term)
        sum = sum * square + poly[term] / 65536.0;
    return sum * angle;
}

double poly_slope(const std::array<int32_t, 5>& poly, double angle)
{
    double square = angle * angle, sum = 0;
    for (int term = 4; term >= 0; --term)
        sum = sum * square + (2 * term + 1) * (poly[term] / 65536.0);
    return sum;
}

double poly_ratio(const std::array<int32_t, 5>& poly, double square)
{
    double sum = 0;
    for (int term = 4; term >= 0; --term)
        sum = sum * square + poly[term] / 65536.0;
    return sum;
}

DoubleProjection ViewGeometry::project_double(int camera, int x, int y) const
{
    DoubleProjection result;
    const CameraRegisters& source = cameras_[camera];

    // ray in the vehicle frame
    double vehicle[3] = {0, 0, 0};
    double pitch = 0;
    if (mode_ == ViewMode::perspective) {
        double view[3] = {x - center_x_ / 256.0, y - center_y_ / 256.0, focal_ / 256.0};
        for (int row = 0; row < 3; ++row)
            for (int column = 0; column < 3; ++column)
                vehicle[row] += view_rotation_[row * 3 + column] / 65536.0 * view[column];
        pitch = 1.0 / norm(vehicle);
    } else if (mode_ == ViewMode::ground) {
        for (int axis = 0; axis < 2; ++axis)
            vehicle[axis] = (ground_origin_[axis] + double(x) * ground_column_[axis] + double(y) * ground_row_[axis]) / 256.0 -
                            source.position[axis];
        vehicle[2] = -double(source.position[2]);
        double column = std::hypot(ground_column_[0], ground_column_[1]) / 256.0;
        double row = std::hypot(ground_row_[0], ground_row_[1]) / 256.0;
        pitch = std::max(column, row) / norm(vehicle);
    } else {
        double turns = double((int64_t(azimuth_) + int64_t(x) * azimuth_step_) & 0xffffff) / 16777216.0;
        double slope = (double(slope_) + double(y) * slope_step_) / 1048576.0;
        vehicle[0] = std::cos(2 * pi * turns);
        vehicle[1] = std::sin(2 * pi * turns);
        vehicle[2] = slope;
        double cosine_slope = 1.0 / std::sqrt(1 + slope * slope);
        double column = 2 * pi * std::abs(azimuth_step_) / 16777216.0;
        double row = std::abs(slope_step_) / 1048576.0 * cosine_slope;
        pitch = cosine_slope * std::max(column, row);
    }
    double length = norm(vehicle);
    if (length == 0)
        return result;

    // camera frame and fisheye model
    double ray[3] = {0, 0, 0};
    for (int row = 0; row < 3; ++row)
        for (int column = 0; column < 3; ++column)
            ray[row] += source.rotation[row * 3 + column] / 65536.0 * vehicle[column];
    double radial = std::hypot(ray[0], ray[1]);
    double angle = std::atan2(radial, ray[2]);
    double azimuth = std::atan2(ray[1], ray[0]);
    double radius = poly_radius(source.poly, angle);
    result.valid = true;
    result.angle = angle;
    result.u = source.center_x / 256.0 + source.scale_x / 256.0 * radius * std::cos(azimuth);
    result.v = source.center_y / 256.0 + source.scale_y / 256.0 * radius * std::sin(azimuth);

    // ranking angle and local minification
    double theta = std::acos(std::clamp(ray[2] / length, -1.0, 1.0));
    double lens = (angle > 0 ? radius / angle : source.poly[0] / 65536.0) * (theta > 0 ? theta / std::sin(theta) : 1.0);
    result.minification = std::max(source.scale_x, source.scale_y) / 256.0 * lens * pitch;
    double word = std::floor(result.u / 2), row = std::floor(result.v);
    result.covered = word >= 1 && word + 2 <= camera_width_ / 2 - 1 && row >= 1 && row + 2 <= camera_height_ - 1 &&
                     theta <= source.field_limit / 65536.0;
    result.weight = theta;
    return result;
}

DoublePixel ViewGeometry::map_double(int x, int y) const
{
    DoublePixel result;
    if (!view_enabled_)
        return result;
    for (int camera = 0; camera < cameras; ++camera) {
        if (!cameras_[camera].enabled)
            continue;
        result.camera[camera] = project_double(camera, x, y);
        if (result.camera[camera].valid)
            result.order[result.enabled++] = camera;
    }

    // the projection keeps the ranking angle in weight until the weights are known
    std::array<double, cameras> theta{};
    for (int camera = 0; camera < cameras; ++camera) {
        theta[camera] = result.camera[camera].weight;
        result.camera[camera].weight = 0;
    }
    std::stable_sort(result.order.begin(), result.order.begin() + result.enabled,
                     [&](int a, int b) { return theta[a] < theta[b]; });
    if (result.enabled == 0)
        return result;
    int nearest = result.order[0];
    if ((dropped_ >> nearest) & 1)
        return result;

    double third = result.enabled >= 3 ? theta[result.order[2]] : 1e9;
    auto weight = [&](int camera) {
        const DoubleProjection& projection = result.camera[camera];
        double cut = std::min({theta[nearest] + blend_band_ / 65536.0, third, cameras_[camera].field_limit / 65536.0});
        double angle = std::max({theta[camera], angle_min_ / 65536.0, 1.0 / 65536.0});
        if (!projection.covered)
            return 0.0;
        double raw = angle < cut ? 1.0 / angle - 1.0 / cut : 0.0;
        if (camera == nearest && theta[camera] < cameras_[camera].field_limit / 65536.0)
            raw = std::max(raw, 1.0 / 65536.0);
        double factor = std::clamp((2.0 - projection.minification) / 0.25, 0.0, 1.0);
        return raw * factor;
    };
    double first = weight(nearest);
    double second = 0;
    if (result.enabled >= 2 && !((dropped_ >> result.order[1]) & 1))
        second = weight(result.order[1]);
    if (first + second > 0) {
        result.camera[nearest].weight = first / (first + second);
        if (result.enabled >= 2)
            result.camera[result.order[1]].weight = second / (first + second);
    }
    return result;
}

ViewGeometry::StageErrors ViewGeometry::stage_errors(int camera, int x, int y) const
{
    StageErrors errors;
    const CameraRegisters& source = cameras_[camera];
    Ray fixed = ray(camera, x, y);
    if (!fixed.valid)
        return errors;
    ProjectionDetail detail = project_detail(source, fixed.rows, camera_width_, camera_height_, fault_);
    if (!detail.valid)
        return errors;

    // exact ray for this pixel, and for a panorama also the ray of the interpolated sine
    double exact[3] = {0, 0, 0}, table[3] = {0, 0, 0};
    if (mode_ == ViewMode::perspective) {
        double view[3] = {x - center_x_ / 256.0, y - center_y_ / 256.0, focal_ / 256.0};
        for (int row = 0; row < 3; ++row)
            for (int column = 0; column < 3; ++column)
                exact[row] += view_rotation_[row * 3 + column] / 65536.0 * view[column];
    } else if (mode_ == ViewMode::ground) {
        for (int axis = 0; axis < 2; ++axis)
            exact[axis] = (ground_origin_[axis] + double(x) * ground_column_[axis] + double(y) * ground_row_[axis]) / 256.0 -
                          source.position[axis];
        exact[2] = -double(source.position[2]);
    } else {
        uint32_t azimuth = uint32_t(int64_t(azimuth_) + int64_t(x) * azimuth_step_) & 0xffffff;
        double turns = double(azimuth) / 16777216.0;
        double slope = double(saturate(int64_t(slope_) + int64_t(y) * slope_step_, 24)) / 1048576.0;
        exact[0] = std::cos(2 * pi * turns);
        exact[1] = std::sin(2 * pi * turns);
        exact[2] = slope;
        int64_t position = azimuth & 0x3fffff;
        double sine = sine_quarter(position) / 262144.0, cosine = sine_quarter((int64_t(1) << 22) - position) / 262144.0;
        double across[4][2] = {{cosine, sine}, {-sine, cosine}, {-cosine, -sine}, {sine, -cosine}};
        table[0] = across[azimuth >> 22][0];
        table[1] = across[azimuth >> 22][1];
        table[2] = slope;
    }
    double camera_exact[3] = {0, 0, 0}, camera_table[3] = {0, 0, 0}, normal[3];
    for (int row = 0; row < 3; ++row) {
        for (int column = 0; column < 3; ++column) {
            camera_exact[row] += source.rotation[row * 3 + column] / 65536.0 * exact[column];
            camera_table[row] += source.rotation[row * 3 + column] / 65536.0 * table[column];
        }
        normal[row] = detail.negative[row] ? -double(detail.normal[row]) : double(detail.normal[row]);
    }
    const double* reference = mode_ == ViewMode::panorama ? camera_table : camera_exact;

    // sensitivity of the source position to the ray direction
    double focal = std::max(source.scale_x, source.scale_y) / 256.0;
    double angle = std::atan2(std::hypot(normal[0], normal[1]), normal[2]);
    double radius = poly_radius(source.poly, angle);
    double slope = std::abs(poly_slope(source.poly, angle));
    double across = angle > 1e-9 ? std::abs(radius / std::sin(angle)) : source.poly[0] / 65536.0;
    double sensitivity = focal * std::max(slope, across);
    errors.ray = mode_ == ViewMode::panorama ? angle_between(camera_table, camera_exact) * sensitivity : 0;
    errors.rotation = angle_between(normal, reference) * sensitivity;

    // the projection from the normalized ray, with each group's fixed-point result put in turn
    double length = norm(normal);
    double over_sine = angle > 1e-9 ? angle / std::sin(angle) : 1.0;
    double root = std::ldexp(double(detail.root), -18 - detail.half_exponent);
    double square = std::ldexp(double(detail.quarter), -16);
    double over_fixed = std::ldexp(double(detail.over_sine), -17);
    double ratio_fixed = std::ldexp(double(detail.ratio), -18);
    double scale[2] = {source.scale_x / 256.0, source.scale_y / 256.0};
    double center[2] = {source.center_x / 256.0, source.center_y / 256.0};
    double result[2] = {detail.u / 256.0, detail.v / 256.0};
    for (int axis = 0; axis < 2; ++axis) {
        double ideal = scale[axis] * normal[axis] / length * over_sine * poly_ratio(source.poly, angle * angle);
        double angled = scale[axis] * normal[axis] * root * over_fixed * poly_ratio(source.poly, square);
        double evaluated = scale[axis] * normal[axis] * root * over_fixed * ratio_fixed;
        errors.angle = std::max(errors.angle, std::abs(angled - ideal));
        errors.polynomial = std::max(errors.polynomial, std::abs(evaluated - angled));
        errors.scale = std::max(errors.scale, std::abs(result[axis] - center[axis] - evaluated));
    }
    return errors;
}

}  // namespace svm::geometry
