#include "svm_geometry.h"
#include "svm_regs.h"

#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <sstream>
#include <string>
#include <vector>

using namespace svm::geometry;

namespace {

// short configuration, cameras 128 x 80, views 192 x 108 and 128 x 72
constexpr int camera_width = 128;
constexpr int camera_height = 80;
constexpr int view_width[2] = {192, 128};
constexpr int view_height[2] = {108, 72};
constexpr double pi = 3.14159265358979323846;

enum class Rule { nearest, gray, axis, smooth, fade, swap, seams };

struct Expectation {
    Rule rule;
    std::vector<int> values;
    std::string text;
};

std::vector<int> numbers(const std::string& text)
{
    std::vector<int> result;
    std::stringstream stream(text);
    std::string item;
    while (std::getline(stream, item, ','))
        result.push_back(std::atoi(item.c_str()));
    return result;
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

std::string describe(const PixelSamples& pixel)
{
    const char* kinds[3] = {"fetch", "gray", "substitute"};
    std::string text = kinds[int(pixel.kind)];
    for (int index = 0; index < pixel.count && pixel.kind == Kind::fetch; ++index) {
        char part[96];
        std::snprintf(part, sizeof part, " [camera %d u %.3f v %.3f weight %d]", pixel.sample[index].camera,
                      pixel.sample[index].u / 256.0, pixel.sample[index].v / 256.0, pixel.sample[index].weight);
        text += part;
    }
    if (pixel.kind != Kind::fetch)
        text += " camera " + std::to_string(pixel.sample[0].camera);
    return text;
}

std::string describe(const DoublePixel& pixel)
{
    std::string text;
    for (int rank = 0; rank < pixel.enabled; ++rank) {
        const DoubleProjection& camera = pixel.camera[pixel.order[rank]];
        char part[96];
        std::snprintf(part, sizeof part, " [camera %d %.3f deg %.3f:1 weight %.1f]", pixel.order[rank],
                      camera.angle * 180 / pi, camera.minification, camera.weight * 2048);
        text += part;
    }
    return text;
}

}  // namespace

int main(int argc, char** argv)
{
    std::string registers_path;
    int view = 0;
    unsigned dropped = 0;
    std::vector<std::array<int, 2>> show;
    std::vector<Expectation> expectations;
    for (int index = 1; index < argc; ++index) {
        std::string argument = argv[index];
        bool has_value = index + 1 < argc;
        if (argument == "--registers" && has_value) {
            registers_path = argv[++index];
        } else if (argument == "--view" && has_value) {
            view = std::atoi(argv[++index]);
        } else if (argument == "--dropped" && has_value) {
            dropped = unsigned(std::strtoul(argv[++index], nullptr, 0));
        } else if (argument == "--show" && has_value) {
            std::vector<int> point = numbers(argv[++index]);
            if (point.size() != 2) {
                std::fprintf(stderr, "--show needs X,Y\n");
                return 2;
            }
            show.push_back({point[0], point[1]});
        } else if (argument.rfind("--expect-", 0) == 0 && has_value) {
            const struct {
                const char* name;
                Rule rule;
                size_t count;
            } rules[] = {{"--expect-nearest", Rule::nearest, 3}, {"--expect-gray", Rule::gray, 3},
                         {"--expect-axis", Rule::axis, 3},       {"--expect-smooth", Rule::smooth, 6},
                         {"--expect-fade", Rule::fade, 5},       {"--expect-swap", Rule::swap, 6},
                         {"--expect-seams", Rule::seams, 3}};
            bool known = false;
            for (const auto& rule : rules)
                if (argument == rule.name) {
                    std::vector<int> values = numbers(argv[index + 1]);
                    if (values.size() != rule.count) {
                        std::fprintf(stderr, "%s needs %zu values\n", rule.name, rule.count);
                        return 2;
                    }
                    expectations.push_back({rule.rule, values, argument + " " + argv[index + 1]});
                    known = true;
                }
            if (!known) {
                std::fprintf(stderr, "unknown option %s\n", argument.c_str());
                return 2;
            }
            ++index;
        } else {
            std::fprintf(stderr, "usage: review_model --registers FILE [--view 0|1] [--dropped MASK] [--show X,Y] "
                                 "[--expect-RULE VALUES]...\n");
            return 2;
        }
    }
    if (registers_path.empty() || view < 0 || view > 1) {
        std::fprintf(stderr, "review_model: --registers and a view of 0 or 1 are needed\n");
        return 2;
    }

    const int width = view_width[view], height = view_height[view];
    Registers registers;
    std::vector<PixelSamples> pixels(size_t(width) * height);
    Counters counters;
    try {
        registers = Registers::load(registers_path);
        ViewGeometry geometry(registers, view, camera_width, camera_height, dropped);
        for (int y = 0; y < height; ++y)
            for (int x = 0; x < width; ++x)
                pixels[size_t(y) * width + x] = geometry.pixel(x, y);
        counters = geometry.counters();
    } catch (const std::exception& error) {
        std::fprintf(stderr, "review_model: %s\n", error.what());
        return 2;
    }
    ViewGeometry model(registers, view, camera_width, camera_height, dropped);
    auto at = [&](int x, int y) -> const PixelSamples& { return pixels[size_t(y) * width + x]; };
    auto inside = [&](int x, int y) { return x >= 0 && x < width && y >= 0 && y < height; };
    std::printf("view %d of %s: %llu substituted, %llu gray, %llu capped\n", view, registers_path.c_str(),
                (unsigned long long)counters.substituted, (unsigned long long)counters.gray,
                (unsigned long long)counters.capped);

    for (const auto& point : show)
        if (inside(point[0], point[1]))
            std::printf("show (%d, %d): model %s, double%s\n", point[0], point[1],
                        describe(at(point[0], point[1])).c_str(), describe(model.map_double(point[0], point[1])).c_str());

    int unmet = 0;
    for (const Expectation& expectation : expectations) {
        const std::vector<int>& value = expectation.values;
        char detail[320] = "";
        bool met = false;

        // pixels of a segment in order, empty if it is not one line or one column of the view
        auto segment = [&]() {
            std::vector<std::array<int, 2>> points;
            int x0 = value[0], y0 = value[1], x1 = value[2], y1 = value[3];
            if ((x0 != x1 && y0 != y1) || x1 < x0 || y1 < y0 || !inside(x0, y0) || !inside(x1, y1))
                return points;
            for (int y = y0; y <= y1; ++y)
                for (int x = x0; x <= x1; ++x)
                    points.push_back({x, y});
            return points;
        };

        struct Steps {
            int largest = 0, at = 0, first = 0, last = 0, substituted = 0;
        };
        auto steps = [&](const std::vector<std::array<int, 2>>& points, int camera) {
            Steps result;
            for (size_t index = 0; index < points.size(); ++index) {
                const PixelSamples& pixel = at(points[index][0], points[index][1]);
                int weight = weight_of(pixel, camera);
                result.substituted += pixel.kind != Kind::fetch;
                if (index == 0)
                    result.first = weight;
                else if (std::abs(weight - result.last) > result.largest) {
                    result.largest = std::abs(weight - result.last);
                    result.at = int(index);
                }
                result.last = weight;
            }
            return result;
        };

        switch (expectation.rule) {
        case Rule::nearest:
        case Rule::gray: {
            int x = value[0], y = value[1], camera = value[2];
            if (!inside(x, y))
                break;
            const PixelSamples& pixel = at(x, y);
            Kind kind = expectation.rule == Rule::nearest ? Kind::fetch : Kind::gray;
            met = pixel.kind == kind && pixel.sample[0].camera == camera;
            std::snprintf(detail, sizeof detail, "model %s, double%s", describe(pixel).c_str(),
                          describe(model.map_double(x, y)).c_str());
            break;
        }
        case Rule::axis: {
            int x = value[0], y = value[1], camera = value[2];
            if (!inside(x, y) || camera < 0 || camera > 3)
                break;
            const PixelSamples& pixel = at(x, y);
            DoublePixel exact = model.map_double(x, y);
            uint32_t base = uint32_t(camera) * svm::regs::CAM_ROTATION_STRIDE;
            int center_x = int(registers.read(svm::regs::CAM_CENTER_X_ADDR + base) & 0xfffff);
            int center_y = int(registers.read(svm::regs::CAM_CENTER_Y_ADDR + base) & 0xfffff);
            int weight = weight_of(pixel, camera);
            bool centred = false;
            for (int index = 0; index < pixel.count && pixel.kind == Kind::fetch; ++index)
                if (pixel.sample[index].camera == camera)
                    centred = std::abs(pixel.sample[index].u - center_x) <= 1 &&
                              std::abs(pixel.sample[index].v - center_y) <= 1;
            bool on_axis = exact.camera[camera].valid && exact.camera[camera].angle < 1e-3;
            met = on_axis && pixel.kind == Kind::fetch && weight > 0 && weight <= 2048 && centred;
            std::snprintf(detail, sizeof detail, "camera %d %.4f deg off axis, principal point (%.2f, %.2f), model %s",
                          camera, exact.camera[camera].angle * 180 / pi, center_x / 256.0, center_y / 256.0,
                          describe(pixel).c_str());
            break;
        }
        case Rule::smooth: {
            std::vector<std::array<int, 2>> points = segment();
            if (points.size() < 2)
                break;
            Steps result = steps(points, value[4]);
            met = result.largest <= value[5] && result.substituted == 0;
            std::snprintf(detail, sizeof detail,
                          "camera %d weight %d to %d, largest step %d at (%d, %d), bound %d, %d not fetched", value[4],
                          result.first, result.last, result.largest, points[result.at][0], points[result.at][1],
                          value[5], result.substituted);
            break;
        }
        case Rule::fade: {
            std::vector<std::array<int, 2>> points = segment();
            if (points.size() < 2)
                break;
            int camera = value[4];
            double lowest = 1e9, highest = 0;
            int beyond = 0, weighted_beyond = 0, fading = 0, weighted_fading = 0;
            for (const auto& point : points) {
                double minification = model.map_double(point[0], point[1]).camera[camera].minification;
                int weight = weight_of(at(point[0], point[1]), camera);
                lowest = std::min(lowest, minification);
                highest = std::max(highest, minification);
                if (minification > 2.01) {
                    ++beyond;
                    weighted_beyond += weight > 0;
                }
                if (minification > 1.8 && minification < 1.95) {
                    ++fading;
                    weighted_fading += weight > 0;
                }
            }
            Steps result = steps(points, camera);
            met = lowest < 1.75 && beyond > 0 && weighted_beyond == 0 && weighted_fading > 0 && result.substituted == 0;
            std::snprintf(detail, sizeof detail,
                          "camera %d from %.3f:1 to %.3f:1, weighted at %d of %d pixels from 1.8:1 to 1.95:1 and "
                          "%d of %d beyond 2.01:1, %d not fetched",
                          camera, lowest, highest, weighted_fading, fading, weighted_beyond, beyond,
                          result.substituted);
            break;
        }
        case Rule::swap: {
            std::vector<std::array<int, 2>> points = segment();
            if (points.size() < 2)
                break;
            int swaps = 0, where = 0;
            DoublePixel previous = model.map_double(points[0][0], points[0][1]);
            for (size_t index = 1; index < points.size(); ++index) {
                DoublePixel exact = model.map_double(points[index][0], points[index][1]);
                if (exact.enabled >= 3 && previous.enabled >= 3 && exact.order[0] == previous.order[0] &&
                    exact.order[1] == previous.order[2] && exact.order[2] == previous.order[1]) {
                    ++swaps;
                    where = int(index);
                }
                previous = exact;
            }
            Steps result = steps(points, value[4]);
            met = swaps > 0 && result.largest <= value[5] && result.substituted == 0;
            std::snprintf(detail, sizeof detail,
                          "%d swaps, last between (%d, %d) and (%d, %d), camera %d largest step %d at (%d, %d), "
                          "bound %d, %d not fetched",
                          swaps, points[std::max(where - 1, 0)][0], points[std::max(where - 1, 0)][1], points[where][0],
                          points[where][1], value[4], result.largest, points[result.at][0], points[result.at][1],
                          value[5], result.substituted);
            break;
        }
        case Rule::seams: {
            int line = value[0];
            if (!inside(0, line))
                break;
            int cap = int(registers.read(svm::regs::SECOND_CAP_ADDR + uint32_t(view) * svm::regs::SECOND_CAP_STRIDE) &
                          0xfff);
            int most = 0, on_line = 0, substituted = 0;
            for (int y = 0; y < height; ++y) {
                int seams = 0;
                for (int x = 0; x < width; ++x) {
                    seams += at(x, y).kind == Kind::fetch && at(x, y).count == 2;
                    substituted += at(x, y).kind == Kind::substitute;
                }
                most = std::max(most, seams);
                if (y == line)
                    on_line = seams;
            }
            met = most <= cap && on_line >= value[1] && on_line <= value[2] && substituted == 0;
            std::snprintf(detail, sizeof detail,
                          "line %d has %d seam pixels (%d to %d), at most %d a line against SECOND_CAP %d, "
                          "%d substituted",
                          line, on_line, value[1], value[2], most, cap, substituted);
            break;
        }
        }
        if (!detail[0])
            std::snprintf(detail, sizeof detail, "point or segment outside the view");
        std::printf("expect %s: %s: %s\n", met ? "pass" : "FAIL", expectation.text.c_str(), detail);
        unmet += !met;
    }
    std::printf(unmet ? "FAIL\n" : "PASS\n");
    return unmet ? 1 : 0;
}
