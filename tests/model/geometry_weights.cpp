#include "geometry_cases.h"
#include "geometry_internal.h"

#include <cstdio>
#include <functional>
#include <stdexcept>
#include <string>
#include <vector>

using namespace geometry_cases;
using svm::geometry::DoublePixel;
using svm::geometry::Kind;
using svm::geometry::PixelSamples;
using svm::geometry::ViewGeometry;

namespace {

int failures = 0;

void check(bool condition, const std::string& what)
{
    std::printf("%s: %s\n", condition ? "pass" : "FAIL", what.c_str());
    if (!condition)
        ++failures;
}

int weight_of(const PixelSamples& pixel, int camera)
{
    if (pixel.kind != Kind::fetch)
        return 0;
    for (int index = 0; index < pixel.count; ++index)
        if (pixel.sample[index].camera == camera)
            return pixel.sample[index].weight;
    return 0;
}

struct Sweep {
    std::vector<int> fixed;
    std::vector<double> exact;
    std::vector<double> minification;
    int largest_step = 0;
    int step_at = 0;
    double largest_deviation = 0;
    int deviation_at = 0;
    int substituted = 0;
};

// weight of one camera along a sweep, against the double-precision weight
Sweep sweep(ViewGeometry& geometry, int camera, int count, const std::function<std::pair<int, int>(int)>& position)
{
    Sweep result;
    for (int index = 0; index < count; ++index) {
        auto [x, y] = position(index);
        PixelSamples pixel = geometry.pixel(x, y);
        DoublePixel exact = geometry.map_double(x, y);
        if (pixel.kind == Kind::substitute)
            ++result.substituted;
        result.fixed.push_back(weight_of(pixel, camera));
        result.exact.push_back(exact.camera[camera].weight * 2048);
        result.minification.push_back(exact.camera[camera].minification);
        if (index > 0) {
            int step = std::abs(result.fixed[index] - result.fixed[index - 1]);
            if (step > result.largest_step) {
                result.largest_step = step;
                result.step_at = index;
            }
        }
        double deviation = std::abs(result.fixed[index] - result.exact[index]);
        if (deviation > result.largest_deviation) {
            result.largest_deviation = deviation;
            result.deviation_at = index;
        }
    }
    return result;
}

bool takes(const Sweep& result, int low, int high)
{
    for (int value : result.fixed)
        if (value >= low && value <= high)
            return true;
    return false;
}

void report(const char* name, const Sweep& result)
{
    std::printf("%s: largest step %d at %d, largest deviation from double %.1f at %d, substituted %d\n", name,
                result.largest_step, result.step_at, result.largest_deviation, result.deviation_at, result.substituted);
}

std::array<CameraSetting, 4> horizontal_pair()
{
    std::array<CameraSetting, 4> cameras;
    cameras[0].rotation = camera_rotation(0, 0, 0);
    cameras[1].rotation = camera_rotation(90 * degree, 0, 0);
    cameras[2].enabled = false;
    cameras[3].enabled = false;
    for (CameraSetting& camera : cameras)
        camera.scale_x = camera.scale_y = 300;
    return cameras;
}

ViewSetting panorama(double start_turns, double step_turns, double slope)
{
    ViewSetting view;
    view.mode = 2;
    view.azimuth = start_turns;
    view.azimuth_step = step_turns;
    view.slope = slope;
    view.slope_step = 0;
    return view;
}

void ground_ranking()
{
    std::array<CameraSetting, 4> cameras;
    cameras[0].rotation = camera_rotation(0, 0, 0);
    cameras[0].position[0] = 5000;
    cameras[0].position[1] = 0;
    cameras[1].rotation = camera_rotation(90 * degree, 0, 0);
    cameras[1].position[0] = -3000;
    cameras[1].position[1] = 2000;
    cameras[2].enabled = false;
    cameras[3].enabled = false;
    ViewSetting view;
    view.mode = 1;
    view.origin[0] = 7000;
    view.origin[1] = 4500;
    view.blend_band = 5 * degree;
    Registers registers = make_registers(cameras, view);

    ViewGeometry geometry(registers, 0, camera_width, camera_height);
    PixelSamples pixel = geometry.pixel(0, 0);
    DoublePixel exact = geometry.map_double(0, 0);
    std::printf("ground point (7, 4.5, 0) m: front %.2f deg, left %.2f deg off axis\n", exact.camera[0].angle / degree,
                exact.camera[1].angle / degree);
    check(pixel.kind == Kind::fetch && pixel.sample[0].camera == 0, "ground view ranks the front camera nearest");
    check(exact.enabled == 2 && exact.order[0] == 0, "double mapping ranks the front camera nearest");
    check(std::abs(exact.camera[0].angle / degree - 67.9) < 0.1 && std::abs(exact.camera[1].angle / degree - 76.2) < 0.1,
          "front ray 68 degrees and left ray 76 degrees off axis");

    ViewGeometry dropped(registers, 0, camera_width, camera_height, 1);
    PixelSamples gray = dropped.pixel(0, 0);
    check(gray.kind == Kind::gray && gray.sample[0].camera == 0 && dropped.counters().gray == 1,
          "front camera dropped turns the pixel gray, not the left camera");
}

void seam_edge()
{
    ViewSetting view = panorama(0, 0.25 / 1920, -0.1);
    ViewGeometry geometry(make_registers(horizontal_pair(), view), 0, camera_width, camera_height);
    Sweep result = sweep(geometry, 0, 1920, [](int index) { return std::make_pair(index, 0); });
    report("seam band", result);
    check(takes(result, 2048, 2048) && takes(result, 0, 0) && takes(result, 600, 1400), "sweep crosses the whole seam");
    check(result.largest_step <= 24, "seam weight steps at most 24/2048 between neighbours");
    check(result.largest_deviation <= 8, "seam weight within 8/2048 of the double-precision weight");
}

void minification_limit()
{
    // the row pitch sets the minification and the column step stays fine, so the whole fade
    // lies inside camera 0's frame
    std::array<CameraSetting, 4> cameras = horizontal_pair();
    cameras[1].scale_x = cameras[1].scale_y = 256;
    ViewSetting view = panorama(-0.02, 1.0 / 3600, 0);
    view.slope_step = -0.00517;
    view.blend_band = 90 * degree;
    ViewGeometry geometry(make_registers(cameras, view), 0, camera_width, camera_height);
    Sweep result = sweep(geometry, 0, 1000, [](int index) { return std::make_pair(index, 0); });
    report("minification limit", result);
    bool faded = false, zero_beyond = true;
    for (size_t index = 0; index < result.fixed.size(); ++index) {
        if (result.minification[index] > 1.8 && result.minification[index] < 1.95 && result.fixed[index] > 0)
            faded = true;
        if (result.minification[index] > 2.01 && result.fixed[index] != 0)
            zero_beyond = false;
    }
    check(faded, "weight fades between 1.75:1 and 2:1");
    check(zero_beyond, "no weight beyond 2:1");
    check(result.largest_step <= 40, "weight steps at most 40/2048 across the 2:1 limit");
    check(result.largest_deviation <= 12, "weight within 12/2048 of the double-precision weight");
    check(result.substituted == 0, "the other camera takes over, nothing substituted");
}

void camera_axis()
{
    for (double minimum : {5 * degree, 0.0}) {
        ViewSetting view = panorama(-0.01, 0.02 / 1920, 0);
        view.angle_min = minimum;
        ViewGeometry geometry(make_registers(horizontal_pair(), view), 0, camera_width, camera_height);
        Sweep result;
        try {
            result = sweep(geometry, 0, 1920, [](int index) { return std::make_pair(index, 0); });
        } catch (const std::exception& error) {
            check(false, std::string("camera axis sweep throws: ") + error.what());
            continue;
        }
        PixelSamples axis = ViewGeometry(make_registers(horizontal_pair(), panorama(0, 0, 0)), 0, camera_width,
                                         camera_height)
                                .pixel(0, 0);
        std::string label = minimum > 0 ? " (ANGLE_MIN 5 degrees)" : " (ANGLE_MIN 0)";
        report(("camera axis" + label).c_str(), result);
        check(axis.kind == Kind::fetch && axis.count == 1 && axis.sample[0].weight == 2048 &&
                  std::abs(axis.sample[0].u - 640 * 256) <= 1 && std::abs(axis.sample[0].v - 400 * 256) <= 1,
              "ray on the camera axis maps to the principal point with full weight" + label);
        check(result.largest_step == 0 && result.substituted == 0, "no step across the camera axis" + label);
    }
}

void second_third_swap()
{
    std::array<CameraSetting, 4> cameras;
    cameras[0].rotation = camera_rotation(0, 0, 0);
    cameras[1].rotation = camera_rotation(60 * degree, 12 * degree, 0);
    cameras[2].rotation = camera_rotation(60 * degree, -12 * degree, 0);
    cameras[3].enabled = false;
    for (CameraSetting& camera : cameras)
        camera.scale_x = camera.scale_y = 300;
    ViewSetting view = panorama(30.0 / 360, 0, 0.2);
    view.slope_step = -0.4 / 1000;
    view.blend_band = 60 * degree;
    ViewGeometry geometry(make_registers(cameras, view), 0, camera_width, camera_height);
    Sweep result = sweep(geometry, 0, 1000, [](int index) { return std::make_pair(0, index); });
    report("second and third swap", result);
    ViewGeometry again(make_registers(cameras, view), 0, camera_width, camera_height);
    int swaps = 0, previous = -1;
    for (int y = 0; y < 1000; ++y) {
        DoublePixel exact = again.map_double(0, y);
        if (exact.enabled >= 3) {
            int second = exact.order[1] == 0 ? exact.order[0] : exact.order[1];
            if (previous >= 0 && second != previous)
                ++swaps;
            previous = second;
        }
    }
    check(swaps >= 1, "sweep passes a swap of the second and third cameras");
    check(takes(result, 1, 2047), "nearest camera shares the pixel near the swap");
    check(result.largest_step <= 24, "weight steps at most 24/2048 across the swap");
    check(result.largest_deviation <= 8, "weight within 8/2048 of the double-precision weight");
}

// every pixel is fetched from the nearest camera alone with full weight
bool nearest_alone(ViewGeometry& geometry, int count, const std::function<std::pair<int, int>(int)>& position,
                   const char* name)
{
    int substituted = 0, other = 0;
    for (int index = 0; index < count; ++index) {
        auto [x, y] = position(index);
        PixelSamples pixel = geometry.pixel(x, y);
        DoublePixel exact = geometry.map_double(x, y);
        if (pixel.kind != Kind::fetch)
            ++substituted;
        else if (pixel.count != 1 || pixel.sample[0].weight != 2048)
            ++other;
        else if (pixel.sample[0].camera != exact.order[0] &&
                 exact.camera[pixel.sample[0].camera].angle - exact.camera[exact.order[0]].angle > 1e-3)
            ++other;
    }
    std::printf("%s: %d of %d pixels not fetched, %d not from the nearest camera alone\n", name, substituted, count,
                other);
    return substituted == 0 && other == 0;
}

void zero_band()
{
    ViewSetting seam = panorama(0, 0.25 / 1920, -0.1);
    seam.blend_band = 0;
    ViewGeometry across(make_registers(horizontal_pair(), seam), 0, camera_width, camera_height);
    check(nearest_alone(across, 1920, [](int index) { return std::make_pair(index, 0); }, "BLEND_BAND 0 over a seam"),
          "BLEND_BAND 0 sends the nearest camera alone across the seam, nothing substituted");

    ViewSetting axis = panorama(-0.01, 0.02 / 1920, 0);
    axis.blend_band = 2 * degree;
    axis.angle_min = 5 * degree;
    ViewGeometry near(make_registers(horizontal_pair(), axis), 0, camera_width, camera_height);
    check(nearest_alone(near, 1920, [](int index) { return std::make_pair(index, 0); },
                        "BLEND_BAND 2 degrees, ANGLE_MIN 5 degrees near the axis"),
          "BLEND_BAND below ANGLE_MIN keeps the nearest camera near its axis, nothing substituted");

    // cameras on the x, y and z axes and a ray with equal components give three equal keys
    std::array<CameraSetting, 4> cameras;
    cameras[0].rotation = camera_rotation(0, 0, 0);
    cameras[1].rotation = camera_rotation(90 * degree, 0, 0);
    cameras[2].rotation = camera_rotation(0, 90 * degree, 0);
    cameras[3].enabled = false;
    for (CameraSetting& camera : cameras)
        camera.scale_x = camera.scale_y = 300;
    double component = 4.0 * double(svm::geometry::sine_quarter(int64_t(1) << 21)) / 1048576.0;
    ViewGeometry triple(make_registers(cameras, panorama(0.125, 0, component)), 0, camera_width, camera_height);
    DoublePixel exact = triple.map_double(0, 0);
    std::printf("triple point: %.4f, %.4f and %.4f deg off axis\n", exact.camera[0].angle / degree,
                exact.camera[1].angle / degree, exact.camera[2].angle / degree);
    check(nearest_alone(triple, 1, [](int) { return std::make_pair(0, 0); }, "triple point"),
          "triple point sends the nearest camera alone, not the substitute");
}

// the arc cosine table is coarse within 3 degrees of an axis, so this is reported, not bounded
void near_axis_share()
{
    std::array<CameraSetting, 4> cameras = horizontal_pair();
    cameras[1].rotation = camera_rotation(10.8 * degree, 0, 0);
    ViewSetting view = panorama(0.8 / 360, 4.2 / 360 / 1920, 0);
    view.blend_band = 10 * degree;
    view.angle_min = 5 * degree;
    ViewGeometry geometry(make_registers(cameras, view), 0, camera_width, camera_height);
    double worst[2] = {0, 0}, at = 0;
    int share = 0;
    double exact_share = 0;
    for (int x = 0; x < 1920; ++x) {
        PixelSamples pixel = geometry.pixel(x, 0);
        DoublePixel exact = geometry.map_double(x, 0);
        double angle = exact.camera[0].angle / degree;
        double deviation = std::abs(weight_of(pixel, 0) - exact.camera[0].weight * 2048);
        if (x == 0) {
            share = weight_of(pixel, 0);
            exact_share = exact.camera[0].weight * 2048;
        }
        int band = angle < 3 ? 0 : 1;
        if (deviation > worst[band]) {
            worst[band] = deviation;
            if (band == 0)
                at = angle;
        }
    }
    std::printf("near the axis, cameras 10.8 degrees apart, BLEND_BAND 10 and ANGLE_MIN 5 degrees: share %d against %.1f "
                "at theta_1 0.8 degrees, worst deviation %.1f below 3 degrees (at %.2f) and %.1f from 3 to 5 degrees "
                "(reported, not bounded)\n",
                share, exact_share, worst[0], at, worst[1]);
}

void cap_and_counters()
{
    ViewSetting view = panorama(0, 0.25 / 1920, -0.1);
    ViewGeometry open(make_registers(horizontal_pair(), view), 0, camera_width, camera_height);
    int seam = 0;
    for (int x = 0; x < 1920; ++x)
        seam += open.pixel(x, 0).count == 2;
    view.second_cap = 100;
    ViewGeometry capped(make_registers(horizontal_pair(), view), 0, camera_width, camera_height);
    int seconds = 0;
    for (int x = 0; x < 1920; ++x)
        seconds += capped.pixel(x, 0).count == 2;
    std::printf("seam pixels %d, with a cap of 100: %d second samples, %llu capped\n", seam, seconds,
                (unsigned long long)capped.counters().capped);
    check(seam > 100 && seconds == 100 && int(capped.counters().capped) == seam - 100,
          "second samples stop at SECOND_CAP and the rest are counted as capped");
    for (int x = 0; x < 1920; ++x)
        seconds += capped.pixel(x, 1).count == 2;
    check(seconds == 200, "the cap restarts on the next line");

    // a register value above the channel budget's clamp acts as the clamp, 800 in view 0 and 500 in view 1
    ViewSetting wide = panorama(0, 0.5 / 1920, -0.1);
    wide.blend_band = 3.9;
    wide.second_cap = 4095;
    for (int index = 0; index < 2; ++index) {
        ViewGeometry clamped(make_registers(horizontal_pair(), wide, index), index, camera_width, camera_height);
        int pairs = 0;
        for (int x = 0; x < 1920; ++x)
            pairs += clamped.pixel(x, 0).count == 2;
        int clamp = index == 0 ? 800 : 500;
        std::printf("view %d, SECOND_CAP 4095 over a wide band: %d second samples, %llu capped\n", index, pairs,
                    (unsigned long long)clamped.counters().capped);
        check(pairs == clamp && clamped.counters().capped > 0, "SECOND_CAP above the clamp acts as the clamp");
    }

    ViewGeometry dropped(make_registers(horizontal_pair(), panorama(0, 0.25 / 1920, -0.1)), 0, camera_width,
                         camera_height, 2);
    int gray = 0, alone = 0;
    for (int x = 0; x < 1920; ++x) {
        PixelSamples pixel = dropped.pixel(x, 0);
        gray += pixel.kind == Kind::gray;
        alone += pixel.kind == Kind::fetch && pixel.count == 1 && pixel.sample[0].camera == 0;
    }
    std::printf("camera 1 dropped: %d gray, %d from camera 0 alone\n", gray, alone);
    check(gray > 0 && uint64_t(gray) == dropped.counters().gray && gray + alone == 1920,
          "dropped second camera is never blended and its own area is gray");
}

void register_text()
{
    Registers registers = Registers::parse("# view 0\n0200 00000012\n\n0219 0000057C  # cap\n");
    check(registers.read(0x200) == 0x12 && registers.read(0x219) == 0x57c && registers.read(0x217) == 0x108080,
          "register set text applies writes over the reset values");
    bool refused = false;
    try {
        Registers::parse("0200 12 34\n");
    } catch (const std::runtime_error& error) {
        refused = std::string(error.what()).find("line 1") != std::string::npos;
    }
    check(refused, "a malformed register set line is refused with its line number");
}

}  // namespace

int main()
{
    try {
        register_text();
        ground_ranking();
        seam_edge();
        minification_limit();
        camera_axis();
        second_third_swap();
        zero_band();
        near_axis_share();
        cap_and_counters();
    } catch (const std::exception& error) {
        check(false, std::string("exception: ") + error.what());
    }
    std::printf(failures ? "FAIL: %d checks failed\n" : "PASS\n", failures);
    return failures ? 1 : 0;
}
