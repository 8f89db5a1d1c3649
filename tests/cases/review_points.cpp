#include "geometry_cases.h"

#include <cstdio>
#include <fstream>
#include <stdexcept>
#include <string>

using namespace geometry_cases;

namespace {

// short configuration, cameras 128 x 80, views 192 x 108 and 128 x 72
constexpr double short_scale = 38.6;
constexpr int view_width[2] = {192, 128};
constexpr int view_height[2] = {108, 72};
constexpr int short_cap[2] = {140, 128};
constexpr double turn = 16777216.0;
constexpr double slope_unit = 1048576.0;

struct Case {
    std::array<CameraSetting, 4> cameras;
    std::array<ViewSetting, 2> views;
};

CameraSetting short_camera(double yaw, double pitch, double scale = short_scale)
{
    CameraSetting camera;
    camera.rotation = camera_rotation(yaw, pitch, 0);
    camera.center_x = 63.5;
    camera.center_y = 39.5;
    camera.scale_x = camera.scale_y = scale;
    return camera;
}

CameraSetting disabled()
{
    CameraSetting camera = short_camera(0, 0);
    camera.enabled = false;
    return camera;
}

// image up is vehicle forward and image right is vehicle right, as in the scene renderer
ViewSetting ground(int view, int x, int y, double point_x, double point_y, double step)
{
    ViewSetting setting;
    setting.mode = 1;
    setting.column[0] = 0;
    setting.column[1] = -step;
    setting.row[0] = -step;
    setting.row[1] = 0;
    setting.origin[0] = point_x - x * setting.column[0] - y * setting.row[0];
    setting.origin[1] = point_y - x * setting.column[1] - y * setting.row[1];
    setting.second_cap = short_cap[view];
    return setting;
}

// azimuth and slope in whole register steps, so that pixel (x, y) lands exactly on them
ViewSetting panorama(int view, int x, int y, double azimuth_turns, double step_turns, double slope, double slope_step)
{
    ViewSetting setting;
    setting.mode = 2;
    setting.azimuth_step = std::round(step_turns * turn) / turn;
    setting.azimuth = std::round(azimuth_turns * turn) / turn - x * setting.azimuth_step;
    setting.slope_step = std::round(slope_step * slope_unit) / slope_unit;
    setting.slope = std::round(slope * slope_unit) / slope_unit - y * setting.slope_step;
    setting.second_cap = short_cap[view];
    return setting;
}

// S2: ranking by raw z would pick the left camera at ground point (7, 4.5, 0) m
Case ground_ranking(bool swapped)
{
    Case result;
    CameraSetting front = short_camera(0, 0);
    front.position[0] = 5000;
    front.position[1] = 0;
    CameraSetting left = short_camera(90 * degree, 0);
    left.position[0] = -3000;
    left.position[1] = 2000;
    result.cameras = {swapped ? left : front, swapped ? front : left, disabled(), disabled()};
    result.views[0] = ground(0, 96, 54, 7000, 4500, 50);
    result.views[0].blend_band = 5 * degree;
    result.views[1] = ground(1, 64, 36, 7000, 4500, 50);
    result.views[1].blend_band = 20 * degree;
    return result;
}

// R9: the front camera sees the point 1.8 m ahead and 0.6 m left at 47.5 degrees and 1.995:1.
// Columns step 4 or 6 mm toward the camera so that the fade is sampled finely, and the row step
// alone sets the minification.
Case ground_fade()
{
    const double height = 2800, ahead = 1800, aside = 600, angle = 47.5 * degree, at = 1.995;
    double low = 0, high = 45 * degree;
    for (int iteration = 0; iteration < 60; ++iteration) {
        double pitch = (low + high) / 2;
        double cosine = (ahead * std::cos(pitch) + height * std::sin(pitch)) /
                        std::sqrt(ahead * ahead + aside * aside + height * height);
        (std::acos(cosine) > angle ? low : high) = pitch;
    }
    double distance = std::sqrt(ahead * ahead + aside * aside + height * height);
    double step = at * distance / (short_scale * angle / std::sin(angle));

    Case result;
    CameraSetting front = short_camera(0, -low);
    front.position[0] = 5600;
    front.position[1] = 0;
    front.position[2] = height;
    CameraSetting left = short_camera(60 * degree, -45 * degree);
    left.position[0] = 3750;
    left.position[1] = 1200;
    left.position[2] = height;
    result.cameras = {front, left, disabled(), disabled()};

    double point[2] = {5600 + ahead, aside};
    double toward[2] = {-ahead / std::hypot(ahead, aside), -aside / std::hypot(ahead, aside)};
    int column[2] = {156, 104}, line[2] = {54, 36};
    double pitch[2] = {4, 6};
    for (int view = 0; view < 2; ++view) {
        ViewSetting& setting = result.views[view];
        setting.mode = 1;
        setting.column[0] = toward[0] * pitch[view];
        setting.column[1] = toward[1] * pitch[view];
        setting.row[0] = toward[1] * step;
        setting.row[1] = -toward[0] * step;
        setting.origin[0] = point[0] - column[view] * setting.column[0] - line[view] * setting.row[0];
        setting.origin[1] = point[1] - column[view] * setting.column[1] - line[view] * setting.row[1];
        setting.second_cap = view_width[view];
        setting.blend_band = 20 * degree;
    }
    return result;
}

// R9: the weight tests' 2:1 sweep at a tenth of the camera scale and ten times the row pitch.
// Row 0 spans 47 to 71 degrees from camera 0, the whole ramp from 1.75:1 to 2:1.
Case panorama_fade(double band)
{
    Case result;
    result.cameras = {short_camera(0, 0, 30), short_camera(90 * degree, 0, 25.6), disabled(), disabled()};
    for (int view = 0; view < 2; ++view) {
        result.views[view] = panorama(view, 0, 0, 47.0 / 360, 24.0 / 360 / view_width[view], 0, -0.0517);
        result.views[view].second_cap = view_width[view];
        result.views[view].blend_band = band;
    }
    return result;
}

// R9: pixel (W/2, H/2) on the axis of camera 0, ANGLE_MIN of 5 degrees in view 0 and 0 in view 1
Case camera_axis(bool shared)
{
    Case result;
    result.cameras = {short_camera(0, 0, 30), short_camera(90 * degree, 0, 30), disabled(), disabled()};
    if (shared)
        result.cameras[2] = short_camera(15 * degree, 0, 30);
    for (int view = 0; view < 2; ++view) {
        result.views[view] = panorama(view, view_width[view] / 2, view_height[view] / 2, 0,
                                      0.02 / view_width[view], 0, -0.0005);
        result.views[view].second_cap = view_width[view];
        result.views[view].angle_min = view == 0 ? 5 * degree : 0;
    }
    return result;
}

// R9: the weight tests' swap of the second and third cameras, which changes places at slope 0
Case second_third_swap()
{
    Case result;
    result.cameras = {short_camera(0, 0, 30), short_camera(60 * degree, 12 * degree, 30),
                      short_camera(60 * degree, -12 * degree, 30), disabled()};
    for (int view = 0; view < 2; ++view) {
        result.views[view] = panorama(view, 0, 0, 25.0 / 360, 10.0 / 360 / view_width[view], 0, -0.0004);
        result.views[view].slope += (view_height[view] / 2 - 0.5) * 0.0004;
        result.views[view].second_cap = view_width[view];
        result.views[view].blend_band = 60 * degree;
    }
    return result;
}

// S1: four level cameras 90 degrees apart, 360 degree panorama with its horizon on line H/2.
// The cameras take 20 px/rad so that view 1 averages below one source pixel per output pixel.
Case level_four(double band)
{
    Case result;
    for (int index = 0; index < 4; ++index)
        result.cameras[index] = short_camera(index * 90 * degree, 0, 20);
    for (int view = 0; view < 2; ++view) {
        result.views[view] = panorama(view, 0, view_height[view] / 2, 0.5, -1.0 / view_width[view], 0,
                                      -0.6 / (view_height[view] - 1));
        result.views[view].blend_band = band;
    }
    return result;
}

void write(const std::string& directory, const std::string& name, const Case& setting)
{
    using namespace svm::regs;
    Registers views[2] = {make_registers(setting.cameras, setting.views[0], 0),
                          make_registers(setting.cameras, setting.views[1], 1)};
    std::string path = directory + "/" + name + ".txt";
    std::ofstream file(path);
    if (!file)
        throw std::runtime_error(path + ": cannot write");
    auto line = [&](uint32_t address, uint32_t data) {
        char text[32];
        std::snprintf(text, sizeof text, "%04X %08X\n", address, data);
        file << text;
    };
    file << "# generated by tests/cases/review_points.cpp, case " << name << ", short size\n";
    for (uint32_t camera = 0; camera < 4; ++camera) {
        file << "# camera " << camera << "\n";
        uint32_t base = CAM_ROTATION_ADDR + camera * CAM_ROTATION_STRIDE;
        for (uint32_t address = base; address <= base + (CAM_ENABLE_ADDR - CAM_ROTATION_ADDR); ++address)
            line(address, views[0].read(address));
        line(CAM_CONFIG_ADDR + camera, setting.cameras[camera].enabled ? 0x8 : 0);
    }
    for (uint32_t view = 0; view < 2; ++view) {
        file << "# view " << view << "\n";
        uint32_t base = VIEW_MODE_ADDR + view * VIEW_MODE_STRIDE;
        for (uint32_t address = base; address <= base + (ANGLE_MIN_ADDR - VIEW_MODE_ADDR); ++address)
            line(address, views[view].read(address));
    }
    if (!file)
        throw std::runtime_error(path + ": write failed");
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc != 2) {
        std::fprintf(stderr, "usage: review_points DIRECTORY\n");
        return 2;
    }
    std::string directory = argv[1];
    try {
        write(directory, "s2_ground_ranking", ground_ranking(false));
        write(directory, "s2_ground_ranking_swapped", ground_ranking(true));
        write(directory, "r9_ground_fade", ground_fade());
        write(directory, "r9_panorama_fade", panorama_fade(90 * degree));
        write(directory, "r9_panorama_fade_narrow", panorama_fade(10 * degree));
        write(directory, "r9_camera_axis", camera_axis(false));
        write(directory, "r9_camera_axis_shared", camera_axis(true));
        write(directory, "r9_second_third_swap", second_third_swap());
        write(directory, "s1_level_band10", level_four(10 * degree));
        write(directory, "s1_level_band20", level_four(20 * degree));
        write(directory, "s1_level_single", level_four(95 * degree));
    } catch (const std::exception& error) {
        std::fprintf(stderr, "review_points: %s\n", error.what());
        return 1;
    }
    return 0;
}
