#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <limits>
#include <stdexcept>
#include <string>
#include <vector>

namespace {

constexpr double PI = 3.14159265358979323846;
constexpr double INFINITE = std::numeric_limits<double>::infinity();

struct Vector {
    double x = 0, y = 0, z = 0;
};

Vector operator+(Vector a, Vector b) { return {a.x + b.x, a.y + b.y, a.z + b.z}; }
Vector operator-(Vector a, Vector b) { return {a.x - b.x, a.y - b.y, a.z - b.z}; }
Vector operator*(double s, Vector a) { return {s * a.x, s * a.y, s * a.z}; }
double dot(Vector a, Vector b) { return a.x * b.x + a.y * b.y + a.z * b.z; }
Vector cross(Vector a, Vector b) { return {a.y * b.z - a.z * b.y, a.z * b.x - a.x * b.z, a.x * b.y - a.y * b.x}; }
double length(Vector a) { return std::sqrt(dot(a, a)); }
Vector unit(Vector a) { return (1.0 / length(a)) * a; }

using Matrix = std::array<double, 9>;

Vector apply(const Matrix& m, Vector a)
{
    return {m[0] * a.x + m[1] * a.y + m[2] * a.z, m[3] * a.x + m[4] * a.y + m[5] * a.z,
            m[6] * a.x + m[7] * a.y + m[8] * a.z};
}

// the encoded rotation is not exactly orthonormal, so rays use its true inverse
Matrix invert(const Matrix& m)
{
    Matrix result{m[4] * m[8] - m[5] * m[7], m[2] * m[7] - m[1] * m[8], m[1] * m[5] - m[2] * m[4],
                  m[5] * m[6] - m[3] * m[8], m[0] * m[8] - m[2] * m[6], m[2] * m[3] - m[0] * m[5],
                  m[3] * m[7] - m[4] * m[6], m[1] * m[6] - m[0] * m[7], m[0] * m[4] - m[1] * m[3]};
    double determinant = m[0] * result[0] + m[1] * result[3] + m[2] * result[6];
    for (double& element : result)
        element /= determinant;
    return result;
}

struct Color {
    double y = 16, cb = 128, cr = 128;
};

Color mix(Color a, Color b, double t) { return {a.y + (b.y - a.y) * t, a.cb + (b.cb - a.cb) * t, a.cr + (b.cr - a.cr) * t}; }

// register encoding, the value kept is the one the hardware sees
struct Registers {
    std::vector<std::string> lines;

    void comment(const std::string& text) { lines.push_back("# " + text); }

    void write(uint32_t address, uint32_t data)
    {
        char text[32];
        std::snprintf(text, sizeof text, "%04X %08X", address, data);
        lines.push_back(text);
    }
};

double encode(double value, int fraction, int bits, bool is_signed, uint32_t& field, const char* name)
{
    double scaled = std::round(value * std::ldexp(1.0, fraction));
    double low = is_signed ? -std::ldexp(1.0, bits - 1) : 0;
    double high = is_signed ? std::ldexp(1.0, bits - 1) - 1 : std::ldexp(1.0, bits) - 1;
    if (scaled < low || scaled > high)
        throw std::runtime_error(std::string(name) + " out of range: " + std::to_string(value));
    int64_t integer = int64_t(scaled);
    field = uint32_t(integer) & uint32_t((uint64_t(1) << bits) - 1);
    return double(integer) / std::ldexp(1.0, fraction);
}

// calibration
struct Camera {
    Matrix rotation{};
    Matrix inverse_rotation{};
    Vector position;
    double cx = 0, cy = 0, fx = 0, fy = 0;
    std::array<double, 5> k{};
    double field_limit = 0;
    bool enabled = true;
    int width = 0, height = 0;

    double polynomial(double angle) const
    {
        double square = angle * angle;
        return angle * (k[0] + square * (k[1] + square * (k[2] + square * (k[3] + square * k[4]))));
    }

    double slope(double angle) const
    {
        double square = angle * angle;
        return k[0] + square * (3 * k[1] + square * (5 * k[2] + square * (7 * k[3] + square * 9 * k[4])));
    }

    // off-axis angle of a polynomial radius, newton with a bisection guard
    double inverse(double radius) const
    {
        double low = 0;
        double high = 2.6;
        double angle = std::min(radius / k[0], high);
        for (int step = 0; step < 60; ++step) {
            double error = polynomial(angle) - radius;
            if (std::fabs(error) < 1e-13)
                break;
            (error > 0 ? high : low) = angle;
            double next = angle - error / slope(angle);
            angle = next > low && next < high ? next : 0.5 * (low + high);
        }
        return angle;
    }

    Vector ray(double u, double v) const
    {
        double mx = (u - cx) / fx;
        double my = (v - cy) / fy;
        double radius = std::hypot(mx, my);
        double angle = inverse(radius);
        double azimuth = std::atan2(my, mx);
        Vector local{std::sin(angle) * std::cos(azimuth), std::sin(angle) * std::sin(azimuth), std::cos(angle)};
        return apply(inverse_rotation, local);
    }

    double off_axis(Vector direction) const
    {
        Vector local = apply(rotation, direction);
        return std::atan2(std::hypot(local.x, local.y), local.z);
    }

    void project(Vector direction, double& u, double& v) const
    {
        Vector local = apply(rotation, direction);
        double angle = std::atan2(std::hypot(local.x, local.y), local.z);
        double azimuth = std::atan2(local.y, local.x);
        double radius = polynomial(angle);
        u = cx + fx * radius * std::cos(azimuth);
        v = cy + fy * radius * std::sin(azimuth);
    }
};

// world in millimetres, x forward, y left, z up, ground at z = 0
struct Box {
    Vector low, high;
    Color color;
};

const Box BOXES[] = {
    {{-5500, -3300, 700}, {5500, 3300, 4800}, {150, 60, 150}},
    {{9000, 3500, 0}, {10500, 5000, 1500}, {82, 90, 240}},
    {{-13000, -6000, 0}, {-11000, -3500, 2200}, {41, 240, 110}},
    {{1500, 9000, 0}, {6500, 9400, 2500}, {145, 54, 34}},
    {{-3000, -11500, 0}, {-1000, -9500, 1200}, {170, 166, 16}},
};

bool hit_box(const Box& box, Vector origin, Vector direction, double& distance, Vector& normal)
{
    double near = -INFINITE;
    double far = INFINITE;
    int axis_near = 0;
    const double low[3] = {box.low.x, box.low.y, box.low.z};
    const double high[3] = {box.high.x, box.high.y, box.high.z};
    const double start[3] = {origin.x, origin.y, origin.z};
    const double step[3] = {direction.x, direction.y, direction.z};
    for (int axis = 0; axis < 3; ++axis) {
        if (std::fabs(step[axis]) < 1e-12) {
            if (start[axis] < low[axis] || start[axis] > high[axis])
                return false;
            continue;
        }
        double t0 = (low[axis] - start[axis]) / step[axis];
        double t1 = (high[axis] - start[axis]) / step[axis];
        if (t0 > t1)
            std::swap(t0, t1);
        if (t0 > near) {
            near = t0;
            axis_near = axis;
        }
        far = std::min(far, t1);
    }
    if (near > far || far < 1e-6)
        return false;
    distance = std::max(near, 0.0);
    normal = {0, 0, 0};
    double sign = axis_near == 0 ? -step[0] : axis_near == 1 ? -step[1] : -step[2];
    (axis_near == 0 ? normal.x : axis_near == 1 ? normal.y : normal.z) = sign > 0 ? 1 : -1;
    return true;
}

Color ground(double x, double y)
{
    if (std::fabs(std::fabs(y) - 7000) < 150 && std::fmod(std::fabs(x) + 1e6, 6000) < 4000)
        return {180, 44, 150};
    if (std::hypot(x - 4000, y + 5000) < 1200 && std::hypot(x - 4000, y + 5000) > 900)
        return {235, 128, 128};
    bool dark = (int(std::floor(x / 1000)) + int(std::floor(y / 1000))) & 1;
    Color color = dark ? Color{60, 120, 132} : Color{185, 124, 130};
    double fade = std::clamp((std::hypot(x, y) - 40000) / 40000, 0.0, 1.0);
    return mix(color, {120, 124, 131}, fade);
}

Color shade(Vector origin, Vector direction)
{
    direction = unit(direction);
    double best = INFINITE;
    Color color;
    for (const Box& box : BOXES) {
        double distance;
        Vector normal;
        if (hit_box(box, origin, direction, distance, normal) && distance < best) {
            best = distance;
            double light = 0.75 + 0.25 * dot(normal, unit({0.3, 0.5, 0.8}));
            color = box.color;
            color.y = 16 + (color.y - 16) * light;
        }
    }
    if (direction.z < -1e-9) {
        double distance = -origin.z / direction.z;
        if (distance < best) {
            Vector point = origin + distance * direction;
            return ground(point.x, point.y);
        }
    }
    if (best < INFINITE)
        return color;
    double elevation = std::asin(std::clamp(direction.z, -1.0, 1.0));
    return mix({205, 150, 112}, {130, 170, 100}, std::clamp(elevation / (PI / 2), 0.0, 1.0));
}

// cameras on the haul truck body, pose in degrees and millimetres
struct Pose {
    Vector position;
    double yaw, pitch, roll;
    double scale, aspect, offset_x, offset_y;
    std::array<double, 5> k;
};

const Pose POSES[4] = {
    {{5600, 150, 2800}, 0, 35, 1.2, 386.0, 1.0021, 6.4, -4.1, {1.000, -0.0162, 0.0021, -0.00031, 0.000021}},
    {{-5600, -100, 3000}, 180, 40, -0.8, 384.2, 0.9984, -5.2, 3.3, {0.998, -0.0150, 0.0018, -0.00027, 0.000019}},
    {{300, 3400, 4200}, 90, 47, 0.5, 388.5, 1.0012, 3.1, 5.6, {1.002, -0.0171, 0.0024, -0.00035, 0.000024}},
    {{-200, -3400, 4100}, -90, 45, -1.5, 385.1, 0.9993, -7.7, -2.2, {0.999, -0.0158, 0.0020, -0.00029, 0.000020}},
};

Matrix pose_rotation(double yaw, double pitch, double roll)
{
    yaw *= PI / 180;
    pitch *= PI / 180;
    roll *= PI / 180;
    Vector axis{std::cos(yaw) * std::cos(pitch), std::sin(yaw) * std::cos(pitch), -std::sin(pitch)};
    Vector right = unit({std::sin(yaw), -std::cos(yaw), 0});
    Vector down = cross(axis, right);
    Vector x = std::cos(roll) * right + std::sin(roll) * down;
    Vector y = std::cos(roll) * down - std::sin(roll) * right;
    return {x.x, x.y, x.z, y.x, y.y, y.z, axis.x, axis.y, axis.z};
}

Matrix view_rotation(double yaw, double pitch)
{
    // columns are the view's x (right), y (down) and z (axis) in the vehicle frame
    Matrix camera = pose_rotation(yaw, pitch, 0);
    return {camera[0], camera[3], camera[6], camera[1], camera[4], camera[7], camera[2], camera[5], camera[8]};
}

enum Mode { PERSPECTIVE = 0, GROUND = 1, PANORAMA = 2 };

struct View {
    int width = 0, height = 0;
    Mode mode = PERSPECTIVE;
    Matrix rotation{};
    double focal = 0, cx = 0, cy = 0;
    double origin[2]{}, column_step[2]{}, row_step[2]{};
    double azimuth = 0, azimuth_step = 0, slope = 0, slope_step = 0;
    uint32_t substitute = 0x10F0F0;
    uint32_t gray = 0x808080;
    int second_cap = 0;
    double blend_band = 0.17;
    double angle_min = 0.05;
};

struct Scene {
    Camera cameras[4];
    View views[2];
};

double encode_into(Registers& registers, uint32_t address, double value, int fraction, int bits, bool is_signed,
                   const char* name)
{
    uint32_t field;
    double kept = encode(value, fraction, bits, is_signed, field, name);
    registers.write(address, field);
    return kept;
}

void encode_camera(Registers& registers, int index, Camera& camera)
{
    uint32_t base = 0x100 + 32 * index;
    registers.comment("camera " + std::to_string(index));
    for (int element = 0; element < 9; ++element)
        camera.rotation[element] =
            encode_into(registers, base + element, camera.rotation[element], 16, 18, true, "rotation");
    camera.inverse_rotation = invert(camera.rotation);
    camera.cx = encode_into(registers, base + 9, camera.cx, 8, 20, false, "cx");
    camera.cy = encode_into(registers, base + 10, camera.cy, 8, 20, false, "cy");
    camera.fx = encode_into(registers, base + 11, camera.fx, 8, 18, false, "fx");
    camera.fy = encode_into(registers, base + 12, camera.fy, 8, 18, false, "fy");
    for (int term = 0; term < 5; ++term)
        camera.k[term] = encode_into(registers, base + 13 + term, camera.k[term], 16, 18, true, "k");
    camera.position.x = encode_into(registers, base + 18, camera.position.x, 0, 16, true, "position");
    camera.position.y = encode_into(registers, base + 19, camera.position.y, 0, 16, true, "position");
    camera.position.z = encode_into(registers, base + 20, camera.position.z, 0, 16, true, "position");
    camera.field_limit = encode_into(registers, base + 21, camera.field_limit, 16, 18, false, "field limit");
    registers.write(base + 22, camera.enabled ? 1 : 0);
    registers.write(0x060 + index, camera.enabled ? 0x8 : 0);
}

void encode_view(Registers& registers, int index, View& view)
{
    uint32_t base = 0x200 + 64 * index;
    registers.comment("view " + std::to_string(index));
    registers.write(base, uint32_t(view.mode) | 0x10);
    for (int element = 0; element < 9; ++element)
        view.rotation[element] =
            encode_into(registers, base + 1 + element, view.rotation[element], 16, 18, true, "view rotation");
    view.focal = encode_into(registers, base + 10, view.focal, 8, 20, false, "focal");
    view.cx = encode_into(registers, base + 11, view.cx, 8, 20, false, "view cx");
    view.cy = encode_into(registers, base + 12, view.cy, 8, 20, false, "view cy");
    for (int axis = 0; axis < 2; ++axis) {
        view.origin[axis] = encode_into(registers, base + 13 + axis, view.origin[axis], 8, 24, true, "origin");
        view.column_step[axis] =
            encode_into(registers, base + 15 + axis, view.column_step[axis], 8, 24, true, "column step");
        view.row_step[axis] = encode_into(registers, base + 17 + axis, view.row_step[axis], 8, 24, true, "row step");
    }
    double azimuth = view.azimuth - std::floor(view.azimuth);
    view.azimuth = encode_into(registers, base + 19, azimuth, 24, 24, false, "azimuth");
    view.azimuth_step = encode_into(registers, base + 20, view.azimuth_step, 24, 24, true, "azimuth step");
    view.slope = encode_into(registers, base + 21, view.slope, 20, 24, true, "slope");
    view.slope_step = encode_into(registers, base + 22, view.slope_step, 20, 24, true, "slope step");
    registers.write(base + 23, view.substitute);
    registers.write(base + 24, view.gray);
    registers.write(base + 25, uint32_t(view.second_cap));
    view.blend_band = encode_into(registers, base + 26, view.blend_band, 16, 18, false, "blend band");
    view.angle_min = encode_into(registers, base + 27, view.angle_min, 16, 18, false, "angle min");
}

// views of each case, sizes scale with the configuration
View perspective(int width, int height, double yaw, double pitch, double field_of_view)
{
    View view;
    view.width = width;
    view.height = height;
    view.mode = PERSPECTIVE;
    view.rotation = view_rotation(yaw, pitch);
    view.focal = width / 2.0 / std::tan(field_of_view * PI / 360);
    view.cx = (width - 1) / 2.0;
    view.cy = (height - 1) / 2.0;
    return view;
}

View ground_view(int width, int height, double centre_x, double centre_y, double span)
{
    // image up is vehicle forward, image right is vehicle right
    View view;
    view.width = width;
    view.height = height;
    view.mode = GROUND;
    double step = span / width;
    view.column_step[0] = 0;
    view.column_step[1] = -step;
    view.row_step[0] = -step;
    view.row_step[1] = 0;
    view.origin[0] = centre_x + step * (height - 1) / 2.0;
    view.origin[1] = centre_y + step * (width - 1) / 2.0;
    return view;
}

// image right is vehicle forward and image down vehicle left, from a corner of the plane
View ground_field(int width, int height, double origin_x, double origin_y, double length, double breadth)
{
    View view;
    view.width = width;
    view.height = height;
    view.mode = GROUND;
    view.origin[0] = origin_x;
    view.origin[1] = origin_y;
    view.column_step[0] = length / width;
    view.row_step[1] = breadth / height;
    return view;
}

View panorama(int width, int height, double top_slope, double bottom_slope)
{
    // column 0 looks backwards, azimuth falls so that the picture runs clockwise
    View view;
    view.width = width;
    view.height = height;
    view.mode = PANORAMA;
    view.azimuth = 0.5;
    view.azimuth_step = -1.0 / width;
    view.slope = top_slope;
    view.slope_step = (bottom_slope - top_slope) / (height - 1);
    return view;
}

Scene make_scene(const std::string& name, bool full, Registers& registers)
{
    Scene scene;
    double size = full ? 1.0 : 0.1;
    int camera_width = full ? 1280 : 128;
    int camera_height = full ? 800 : 80;
    for (int index = 0; index < 4; ++index) {
        const Pose& pose = POSES[index];
        Camera& camera = scene.cameras[index];
        camera.width = camera_width;
        camera.height = camera_height;
        camera.rotation = pose_rotation(pose.yaw, pose.pitch, pose.roll);
        camera.position = pose.position;
        camera.fx = pose.scale * size;
        camera.fy = pose.scale * pose.aspect * size;
        camera.cx = (camera_width - 1) / 2.0 + pose.offset_x * size;
        camera.cy = (camera_height - 1) / 2.0 + pose.offset_y * size;
        camera.k = pose.k;
        camera.field_limit = 95 * PI / 180;
    }

    int width0 = full ? 1920 : 192;
    int height0 = full ? 1080 : 108;
    int width1 = full ? 1280 : 128;
    int height1 = full ? 720 : 72;
    View& first = scene.views[0];
    View& second = scene.views[1];
    if (name == "seam") {
        first = perspective(width0, height0, 45, 30, 100);
        second = perspective(width1, height1, -135, 35, 90);
    } else if (name == "ground") {
        first = ground_view(width0, height0, 0, 0, 32000);
        second = ground_view(width1, height1, 8500, 0, 12000);
    } else if (name == "ground_far") {
        // ground points out to 75 m ahead, where the squared ray length passes 2^48 in 2^-16 mm^2
        first = ground_field(width0, height0, -30000, -30000, 105000, 40000);
        second = ground_field(width1, height1, -30000, -30000, 105000, 40000);
        first.blend_band = second.blend_band = 15 * PI / 180;
    } else if (name == "edge") {
        // axes 65 degrees above the front and rear camera axes, corners past the field limit
        first = perspective(width0, height0, POSES[0].yaw, POSES[0].pitch - 65, 130);
        second = perspective(width1, height1, POSES[1].yaw, POSES[1].pitch - 65, 130);
    } else if (name == "panorama" || name == "capped") {
        first = panorama(width0, height0, 0.35, -1.2);
        second = perspective(width1, height1, 0, 25, 110);
    } else {
        throw std::runtime_error("unknown case " + name);
    }
    first.second_cap = full ? 1400 : 140;
    second.second_cap = width1;
    if (name == "capped") {
        first.second_cap = width0 / 16;
        second.second_cap = 0;
    }

    registers.comment("generated by tests/cases/svm_scene.cpp, case " + name + (full ? ", full size" : ", short size"));
    for (int index = 0; index < 4; ++index)
        encode_camera(registers, index, scene.cameras[index]);
    for (int index = 0; index < 2; ++index)
        encode_view(registers, index, scene.views[index]);
    return scene;
}

// scene through one camera pixel aperture centred on (u, v), black past the image circle
Color aperture(const Camera& camera, double u, double v, int samples)
{
    double edge = camera.polynomial(camera.field_limit + 0.01);
    Color sum{0, 0, 0};
    for (int sy = 0; sy < samples; ++sy)
        for (int sx = 0; sx < samples; ++sx) {
            double su = u + (sx + 0.5) / samples - 0.5;
            double sv = v + (sy + 0.5) / samples - 0.5;
            double radius = std::hypot((su - camera.cx) / camera.fx, (sv - camera.cy) / camera.fy);
            Color color = radius > edge ? Color{16, 128, 128} : shade(camera.position, camera.ray(su, sv));
            sum.y += color.y;
            sum.cb += color.cb;
            sum.cr += color.cr;
        }
    double count = samples * samples;
    return {sum.y / count, sum.cb / count, sum.cr / count};
}

// camera image before quantization, one colour a pixel
std::vector<Color> render_image(const Camera& camera, int samples)
{
    std::vector<Color> image(size_t(camera.width) * camera.height);
    for (int y = 0; y < camera.height; ++y)
        for (int x = 0; x < camera.width; ++x)
            image[size_t(y) * camera.width + x] = aperture(camera, x, y, samples);
    return image;
}

// capture byte order, chroma taken at the even pixel of each word
std::vector<uint8_t> quantize(const std::vector<Color>& image)
{
    std::vector<uint8_t> bytes(image.size() * 2);
    for (size_t at = 0; at < image.size(); ++at) {
        const Color& even = image[at & ~size_t(1)];
        bytes[at * 2] = uint8_t(std::clamp(std::lround(image[at].y), 0L, 255L));
        bytes[at * 2 + 1] = uint8_t(std::clamp(std::lround(at & 1 ? even.cr : even.cb), 0L, 255L));
    }
    return bytes;
}

// catmull-rom in double on the unquantized image, the ideal of the resampler
void catmull_rom(double t, double weights[4])
{
    weights[0] = 0.5 * (-t * t * t + 2 * t * t - t);
    weights[1] = 0.5 * (3 * t * t * t - 5 * t * t + 2);
    weights[2] = 0.5 * (-3 * t * t * t + 4 * t * t + t);
    weights[3] = 0.5 * (t * t * t - t * t);
}

void interpolate(const Camera& camera, const std::vector<Color>& image, double u, double v, bool odd,
                 double& luma, double& chroma)
{
    int pixel = int(std::floor(u));
    int word = int(std::floor(u / 2));
    int row = int(std::floor(v));
    double vertical[4], across[4], across_chroma[4];
    catmull_rom(v - row, vertical);
    catmull_rom(u - pixel, across);
    catmull_rom(u / 2 - word, across_chroma);
    luma = 0;
    chroma = 0;
    for (int i = 0; i < 4; ++i)
        for (int j = 0; j < 4; ++j) {
            size_t line = size_t(row - 1 + i) * camera.width;
            luma += vertical[i] * across[j] * image[line + pixel - 1 + j].y;
            const Color& even = image[line + 2 * (word - 1 + j)];
            chroma += vertical[i] * across_chroma[j] * (odd ? even.cr : even.cb);
        }
}

// double-precision reference of a view, camera choice and weights as the hardware rules
enum Kind { SINGLE = 0, SEAM = 1, SUBSTITUTE = 2, GRAY = 3, CAPPED = 4 };

struct Mapping {
    Vector direction[4];
};

Mapping map_pixel(const Scene& scene, const View& view, double x, double y)
{
    Mapping mapping;
    for (int index = 0; index < 4; ++index) {
        const Camera& camera = scene.cameras[index];
        Vector& direction = mapping.direction[index];
        if (view.mode == PERSPECTIVE) {
            direction = apply(view.rotation, {x - view.cx, y - view.cy, view.focal});
        } else if (view.mode == PANORAMA) {
            double azimuth = 2 * PI * (view.azimuth + x * view.azimuth_step);
            direction = {std::cos(azimuth), std::sin(azimuth), view.slope + y * view.slope_step};
        } else {
            Vector point{view.origin[0] + x * view.column_step[0] + y * view.row_step[0],
                         view.origin[1] + x * view.column_step[1] + y * view.row_step[1], 0};
            direction = point - camera.position;
        }
    }
    return mapping;
}

bool inside(const Camera& camera, double u, double v)
{
    double word = std::floor(u / 2);
    double row = std::floor(v);
    return word >= 1 && word + 2 <= camera.width / 2 - 1 && row >= 1 && row + 2 <= camera.height - 1;
}

// the geometry's estimate: widest lens stretch times the angular pitch of an output pixel,
// with ground foreshortening ignored
double estimate_minification(const View& view, const Camera& camera, Vector direction, int y)
{
    double angle = camera.off_axis(direction);
    double lens = angle > 0 ? camera.polynomial(angle) / std::sin(angle) : camera.k[0];
    double pitch = 0;
    if (view.mode == PERSPECTIVE) {
        pitch = 1 / length(direction);
    } else if (view.mode == GROUND) {
        double column = std::hypot(view.column_step[0], view.column_step[1]);
        double row = std::hypot(view.row_step[0], view.row_step[1]);
        pitch = std::max(column, row) / length(direction);
    } else {
        double slope = view.slope + y * view.slope_step;
        double cosine = 1 / std::sqrt(1 + slope * slope);
        pitch = cosine * std::max(2 * PI * std::fabs(view.azimuth_step), std::fabs(view.slope_step) * cosine);
    }
    return std::max(camera.fx, camera.fy) * lens * pitch;
}

struct Counters {
    long substituted = 0, gray = 0, capped = 0, seam = 0;
};

// bytes interpolates the camera images, seen looks at the scene through one camera pixel
struct Reference {
    std::vector<uint8_t> bytes;
    std::vector<uint8_t> seen;
    std::vector<uint8_t> kinds;
    Counters counters;
};

Reference render_reference(const Scene& scene, const View& view, const std::vector<Color> images[4],
                           unsigned dropped, int samples)
{
    Reference reference;
    reference.bytes.resize(size_t(view.width) * view.height * 2);
    reference.seen.resize(size_t(view.width) * view.height * 2);
    reference.kinds.resize(size_t(view.width) * view.height);
    for (int y = 0; y < view.height; ++y) {
        int seconds = 0;
        for (int x = 0; x < view.width; ++x) {
            Mapping mapping = map_pixel(scene, view, x, y);
            double angle[4];
            int order[4];
            int enabled = 0;
            for (int index = 0; index < 4; ++index) {
                angle[index] = scene.cameras[index].off_axis(mapping.direction[index]);
                if (scene.cameras[index].enabled)
                    order[enabled++] = index;
            }
            for (int rank = 1; rank < enabled; ++rank)
                for (int back = rank; back > 0 && angle[order[back]] < angle[order[back - 1]]; --back)
                    std::swap(order[back], order[back - 1]);

            Kind kind = SUBSTITUTE;
            int chosen[2] = {-1, -1};
            double weight[2] = {0, 0};
            if (enabled > 0 && (dropped >> order[0] & 1)) {
                kind = GRAY;
            } else if (enabled > 0) {
                // a second projection counts against the line cap whether or not it covers
                double third = enabled >= 3 ? angle[order[2]] : INFINITE;
                bool capped = false;
                for (int rank = 0; rank < std::min(enabled, 2); ++rank) {
                    int index = order[rank];
                    const Camera& camera = scene.cameras[index];
                    double cut = std::min({angle[order[0]] + view.blend_band, third, camera.field_limit});
                    double raw = std::max(0.0, 1 / std::max(angle[index], view.angle_min) - 1 / cut);
                    if (rank == 1) {
                        if ((dropped >> index & 1) || raw <= 0)
                            break;
                        if (seconds >= view.second_cap) {
                            capped = true;
                            ++reference.counters.capped;
                            break;
                        }
                        ++seconds;
                    }
                    double u, v;
                    camera.project(mapping.direction[index], u, v);
                    if (angle[index] > camera.field_limit || !inside(camera, u, v))
                        continue;
                    double minification = estimate_minification(view, camera, mapping.direction[index], y);
                    double value = raw * std::clamp((2.0 - minification) / 0.25, 0.0, 1.0);
                    if (value > 0) {
                        chosen[rank] = index;
                        weight[rank] = value;
                    }
                }
                if (chosen[0] >= 0 && chosen[1] >= 0)
                    kind = SEAM;
                else if (chosen[0] >= 0 || chosen[1] >= 0)
                    kind = capped ? CAPPED : SINGLE;
            }

            size_t at = size_t(y) * view.width + x;
            reference.kinds[at] = uint8_t(kind);
            double luma = 0;
            double chroma = 0;
            double seen_luma = 0;
            double seen_chroma = 0;
            if (kind == SUBSTITUTE || kind == GRAY) {
                uint32_t color = kind == GRAY ? view.gray : view.substitute;
                luma = color >> 16 & 0xFF;
                chroma = x & 1 ? color & 0xFF : color >> 8 & 0xFF;
                if (kind == GRAY && (x + y) % 32 < 4)
                    luma = double(int(luma) >> 1);
                kind == GRAY ? ++reference.counters.gray : ++reference.counters.substituted;
                seen_luma = luma;
                seen_chroma = chroma;
            } else {
                if (kind == SEAM)
                    ++reference.counters.seam;
                double total = weight[0] * (chosen[0] >= 0) + weight[1] * (chosen[1] >= 0);
                for (int rank = 0; rank < 2; ++rank) {
                    if (chosen[rank] < 0)
                        continue;
                    const Camera& camera = scene.cameras[chosen[rank]];
                    double u, v;
                    camera.project(mapping.direction[chosen[rank]], u, v);
                    double share = weight[rank] / total;
                    Color color = aperture(camera, u, v, samples);
                    seen_luma += color.y * share;
                    seen_chroma += (x & 1 ? color.cr : color.cb) * share;
                    double sample_luma, sample_chroma;
                    interpolate(camera, images[chosen[rank]], u, v, x & 1, sample_luma, sample_chroma);
                    luma += std::clamp(sample_luma, 0.0, 255.0) * share;
                    chroma += std::clamp(sample_chroma, 0.0, 255.0) * share;
                }
            }
            reference.bytes[at * 2] = uint8_t(std::clamp(std::lround(luma), 0L, 255L));
            reference.bytes[at * 2 + 1] = uint8_t(std::clamp(std::lround(chroma), 0L, 255L));
            reference.seen[at * 2] = uint8_t(std::clamp(std::lround(seen_luma), 0L, 255L));
            reference.seen[at * 2 + 1] = uint8_t(std::clamp(std::lround(seen_chroma), 0L, 255L));
        }
    }
    return reference;
}

void write_file(const std::string& path, const std::vector<uint8_t>& bytes)
{
    std::ofstream file(path, std::ios::binary);
    file.write(reinterpret_cast<const char*>(bytes.data()), std::streamsize(bytes.size()));
    if (!file)
        throw std::runtime_error(path + ": cannot write");
}

void write_text(const std::string& path, const std::vector<std::string>& lines)
{
    std::ofstream file(path);
    for (const std::string& line : lines)
        file << line << "\n";
    if (!file)
        throw std::runtime_error(path + ": cannot write");
}

int usage()
{
    std::fprintf(stderr,
                 "usage: svm_scene CASE DIRECTORY [--full] [--drop MASK] [--no-cameras] [--no-reference]\n"
                 "cases: seam ground panorama capped edge ground_far\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 3)
        return usage();
    std::string name = argv[1];
    std::string directory = argv[2];
    bool full = false;
    bool cameras = true;
    bool reference = true;
    unsigned dropped = 0;
    for (int index = 3; index < argc; ++index) {
        std::string option = argv[index];
        if (option == "--full") {
            full = true;
        } else if (option == "--no-cameras") {
            cameras = false;
        } else if (option == "--no-reference") {
            reference = false;
        } else if (option == "--drop" && index + 1 < argc) {
            char* end;
            dropped = unsigned(std::strtoul(argv[++index], &end, 0));
            if (*end || dropped > 15)
                return usage();
        } else {
            return usage();
        }
    }

    try {
        Registers registers;
        Scene scene = make_scene(name, full, registers);
        write_text(directory + "/registers.txt", registers.lines);
        write_text(directory + "/scene.txt",
                   {"camera_width=" + std::to_string(scene.cameras[0].width),
                    "camera_height=" + std::to_string(scene.cameras[0].height),
                    "view0_width=" + std::to_string(scene.views[0].width),
                    "view0_height=" + std::to_string(scene.views[0].height),
                    "view1_width=" + std::to_string(scene.views[1].width),
                    "view1_height=" + std::to_string(scene.views[1].height)});
        int samples = full ? 2 : 4;
        std::vector<Color> images[4];
        for (int index = 0; index < 4 && (cameras || reference); ++index)
            images[index] = render_image(scene.cameras[index], samples);
        if (cameras)
            for (int index = 0; index < 4; ++index)
                write_file(directory + "/camera" + std::to_string(index) + ".yuv",
                           quantize(images[index]));
        if (reference)
            for (int index = 0; index < 2; ++index) {
                Reference result = render_reference(scene, scene.views[index], images, dropped, samples);
                std::string stem = directory + "/reference" + std::to_string(index);
                write_file(stem + ".yuv", result.bytes);
                write_file(stem + "_seen.yuv", result.seen);
                write_file(stem + ".kind", result.kinds);
                write_text(stem + ".txt", {"substituted=" + std::to_string(result.counters.substituted),
                                           "gray=" + std::to_string(result.counters.gray),
                                           "capped=" + std::to_string(result.counters.capped),
                                           "seam=" + std::to_string(result.counters.seam)});
            }
    } catch (const std::exception& error) {
        std::fprintf(stderr, "svm_scene: %s\n", error.what());
        return 1;
    }
    return 0;
}
