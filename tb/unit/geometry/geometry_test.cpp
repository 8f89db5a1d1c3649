// svm_geometry against ViewGeometry::pixel(), sample by sample over a whole view
#include "Vgeometry_tb.h"
#include "verilated.h"

#include "svm_geometry.h"
#include "svm_regs.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

namespace {

using svm::geometry::DoublePixel;
using svm::geometry::Kind;
using svm::geometry::PixelSamples;
using svm::geometry::Registers;
using svm::geometry::ViewGeometry;

constexpr int kind_late = 3;

// directed expectations on the RTL outcome, a segment runs along one line or one column
enum class Rule { nearest, gray, axis, smooth, fade, swap, seams };

struct Expectation {
    Rule rule;
    std::vector<int> values;
    std::string text;
};

struct Options {
    std::string registers;
    int dropped = 0;
    bool disable = false;
    bool late = false;
    int plant = 0;
    unsigned seed = 1;
    double ready = 0.7;
    std::vector<std::array<int, 2>> show;
    std::vector<Expectation> expectations;
};

std::vector<int> numbers(const std::string& text, size_t count)
{
    std::vector<int> result;
    std::istringstream fields(text);
    std::string field;
    while (std::getline(fields, field, ','))
        result.push_back(std::stoi(field));
    if (result.size() != count)
        throw std::invalid_argument(text + ": needs " + std::to_string(count) + " numbers");
    return result;
}

struct Write {
    uint32_t address;
    uint32_t data;
};

std::vector<Write> read_writes(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error(path + ": cannot open");
    std::vector<Write> writes;
    std::string line;
    while (std::getline(file, line)) {
        size_t comment = line.find('#');
        if (comment != std::string::npos)
            line.erase(comment);
        std::istringstream fields(line);
        std::string address, data;
        if (!(fields >> address))
            continue;
        if (!(fields >> data))
            throw std::runtime_error(path + ": unparsed line: " + line);
        writes.push_back({uint32_t(std::stoul(address, nullptr, 16)), uint32_t(std::stoul(data, nullptr, 16))});
    }
    return writes;
}

struct Expected {
    int kind;
    int camera;
    int u;
    int v;
    int weight;
    bool last;
};

struct Outcome {
    int kind = -1;
    int count = 0;
    std::array<int, 2> camera{};
    std::array<int, 2> u{};
    std::array<int, 2> v{};
    std::array<int, 2> weight{};
};

int weight_of(const Outcome& outcome, int camera)
{
    if (outcome.kind != int(Kind::fetch))
        return 0;
    for (int index = 0; index < outcome.count; ++index)
        if (outcome.camera[index] == camera)
            return outcome.weight[index];
    return 0;
}

std::string describe(const Outcome& outcome)
{
    static const char* kinds[] = {"fetch", "gray", "substitute", "late"};
    if (outcome.kind < 0)
        return "none";
    std::string text = kinds[outcome.kind & 3];
    for (int index = 0; index < outcome.count; ++index) {
        char sample[96];
        std::snprintf(sample, sizeof sample, " [camera %d weight %d u %.2f v %.2f]", outcome.camera[index],
                      outcome.weight[index], outcome.u[index] / 256.0, outcome.v[index] / 256.0);
        text += sample;
    }
    return text;
}

Outcome from_model(const PixelSamples& pixel)
{
    Outcome outcome;
    outcome.kind = int(pixel.kind);
    outcome.count = pixel.count;
    for (int index = 0; index < pixel.count; ++index) {
        outcome.camera[index] = pixel.sample[index].camera;
        outcome.u[index] = pixel.kind == Kind::fetch ? pixel.sample[index].u : 0;
        outcome.v[index] = pixel.kind == Kind::fetch ? pixel.sample[index].v : 0;
        outcome.weight[index] = pixel.sample[index].weight;
    }
    return outcome;
}

std::string describe(const DoublePixel& exact)
{
    std::string text;
    for (int rank = 0; rank < exact.enabled; ++rank) {
        int camera = exact.order[rank];
        char entry[112];
        std::snprintf(entry, sizeof entry, " [camera %d %.2f deg %.3f:1 weight %.3f]", camera,
                      exact.camera[camera].angle * 180 / M_PI, exact.camera[camera].minification,
                      exact.camera[camera].weight);
        text += entry;
    }
    return text.empty() ? " none" : text;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    std::string argument;
    for (int index = 1; index < argc; ++index) try {
        argument = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc) {
                std::fprintf(stderr, "FAIL: %s needs a value\n", argument.c_str());
                std::exit(1);
            }
            return argv[++index];
        };
        if (argument == "--registers")
            options.registers = value();
        else if (argument == "--dropped")
            options.dropped = std::stoi(value(), nullptr, 0);
        else if (argument == "--disable")
            options.disable = true;
        else if (argument == "--late")
            options.late = true;
        else if (argument == "--plant")
            options.plant = std::stoi(value());
        else if (argument == "--seed")
            options.seed = unsigned(std::stoul(value()));
        else if (argument == "--ready")
            options.ready = std::stod(value());
        else if (argument == "--show") {
            std::vector<int> point = numbers(value(), 2);
            options.show.push_back({point[0], point[1]});
        } else if (argument.rfind("--expect-", 0) == 0) {
            static const std::vector<std::tuple<std::string, Rule, size_t>> rules = {
                {"--expect-nearest", Rule::nearest, 3}, {"--expect-gray", Rule::gray, 3},
                {"--expect-axis", Rule::axis, 3},       {"--expect-smooth", Rule::smooth, 6},
                {"--expect-fade", Rule::fade, 5},       {"--expect-swap", Rule::swap, 6},
                {"--expect-seams", Rule::seams, 3}};
            auto rule = std::find_if(rules.begin(), rules.end(),
                                     [&](const auto& entry) { return std::get<0>(entry) == argument; });
            if (rule == rules.end()) {
                std::fprintf(stderr, "FAIL: unknown argument %s\n", argument.c_str());
                return 1;
            }
            std::string text = value();
            options.expectations.push_back(
                {std::get<1>(*rule), numbers(text, std::get<2>(*rule)), argument.substr(9) + " " + text});
        } else if (argument.rfind("+verilator", 0) != 0) {
            std::fprintf(stderr, "FAIL: unknown argument %s\n", argument.c_str());
            return 1;
        }
    } catch (const std::exception& error) {
        std::fprintf(stderr, "FAIL: %s: %s\n", argument.c_str(), error.what());
        return 1;
    }
    if (options.registers.empty()) {
        std::fprintf(stderr, "FAIL: --registers is required\n");
        return 1;
    }

    std::vector<Write> writes;
    try {
        writes = read_writes(options.registers);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "FAIL: %s\n", error.what());
        return 1;
    }
    uint32_t mode_address = 0x200 + VIEW * 0x40;
    if (options.disable)
        writes.push_back({mode_address, 0});

    std::string text;
    for (const Write& write : writes) {
        char line[32];
        std::snprintf(line, sizeof line, "%04X %08X\n", write.address, write.data);
        text += line;
    }
    Registers registers = Registers::parse(text);
    // planted change on the model side only: one LSB of a view rotation element or of the blend band
    if (options.plant == 1)
        registers.write(mode_address + 1, registers.read(mode_address + 1) + 1);
    if (options.plant == 2)
        registers.write(mode_address + 0x1a, registers.read(mode_address + 0x1a) + 64);
    ViewGeometry model(registers, VIEW, CAMERA_WIDTH, CAMERA_HEIGHT, unsigned(options.dropped));

    Verilated::commandArgs(argc, argv);
    Vgeometry_tb top;
    std::mt19937 random(options.seed);
    std::uniform_real_distribution<double> uniform(0, 1);
    uint64_t cycle = 0;

    auto tick = [&]() {
        top.clk = 0;
        top.eval();
        top.clk = 1;
        top.eval();
        ++cycle;
    };

    top.reset = 1;
    top.write = 0;
    top.frame_go = 0;
    top.camera_shown = (~options.dropped) & 15;
    top.position_valid = 0;
    top.window_open = 0;
    top.sample_ready = 0;
    for (int count = 0; count < 8; ++count)
        tick();
    top.reset = 0;
    for (const Write& write : writes) {
        top.write = 1;
        top.write_address = write.address;
        top.write_data = write.data;
        tick();
    }
    top.write = 0;
    tick();
    top.frame_go = 1;
    tick();
    top.frame_go = 0;

    // raster two lines behind the output and the window four lines ahead of it, or for the
    // late case a raster held at line 10, column 96 of the view
    const int late_line = 10, late_column = 96;
    auto is_late = [&](int x, int y) {
        int lines_ahead = ((y + V_ACTIVE_START - (late_line + V_ACTIVE_START)) % V_TOTAL + V_TOTAL) % V_TOTAL;
        int gap = x - late_column;
        bool in_time = (lines_ahead == 0 && gap >= LATE_MARGIN) || (lines_ahead == 1 && gap >= LATE_MARGIN - H_TOTAL) ||
                       (lines_ahead >= 2 && lines_ahead < V_TOTAL / 2);
        return !in_time;
    };

    std::vector<Outcome> rtl(VIEW_WIDTH * VIEW_HEIGHT), modelled(VIEW_WIDTH * VIEW_HEIGHT);
    std::deque<Expected> expected;
    int next_x = 0, next_y = 0, output_y = 0;
    uint64_t samples = 0, mismatches = 0, pixels = 0, late_expected = 0, left_out = 0;
    uint64_t capped = 0, substituted = 0, gray = 0, late_skipped = 0, other_events = 0;
    const uint64_t limit = uint64_t(VIEW_WIDTH) * VIEW_HEIGHT * 60 + 200000;
    const int total = VIEW_WIDTH * VIEW_HEIGHT;

    while (pixels < uint64_t(total) && cycle < limit) {
        top.window_open = 1;
        top.window_end_x = 0;
        // with the raster held, the window reaches past the raster's line as the line FIFO's would
        top.window_end_y = ((options.late ? std::max(output_y, late_line + 1) : output_y) + 4) % VIEW_HEIGHT;
        top.position_valid = 1;
        if (options.late) {
            top.position_line = late_line + V_ACTIVE_START;
            top.position_column = late_column;
        } else {
            top.position_line = (output_y + V_ACTIVE_START - 2 + V_TOTAL) % V_TOTAL;
            top.position_column = 0;
        }
        top.sample_ready = uniform(random) < options.ready;
        top.clk = 0;
        top.eval();
        bool taken = top.sample_valid && top.sample_ready;
        int kind = top.sample_kind, camera = top.sample_camera, weight = top.sample_weight, last = top.sample_last;
        int u = int(top.sample_u << 11) >> 11, v = int(top.sample_v << 11) >> 11;
        int x = top.sample_x, y = top.sample_y;
        top.clk = 1;
        top.eval();
        ++cycle;

        uint8_t event = top.events;
        gray += event & 1;
        other_events += (event >> 1) & 1;
        capped += (event >> 2) & 1;
        late_skipped += (event >> 3) & 1;
        substituted += (event >> 4) & 1;
        other_events += (event >> 5) & 1;
        if (!taken)
            continue;

        // a restart of the pixel loop leaves out pixels up to the start of the line after the
        // raster's line, every one of them late or on the raster's own line
        if (expected.empty() && options.late && x == 0 && y < VIEW_HEIGHT && y > next_y) {
            for (; next_y < y; next_x = 0, ++next_y)
                for (; next_x < VIEW_WIDTH; ++next_x) {
                    if (!is_late(next_x, next_y) && next_y != late_line) {
                        if (mismatches < 20)
                            std::printf("mismatch at (%d, %d): left out by the RTL but in time and not on the raster's "
                                        "line\n", next_x, next_y);
                        ++mismatches;
                    }
                    ++late_expected;
                    ++left_out;
                    ++pixels;
                }
            output_y = next_y;
        }
        if (expected.empty()) {
            if (next_y >= VIEW_HEIGHT) {
                std::printf("mismatch: sample beyond the last pixel\n");
                ++mismatches;
                break;
            }
            PixelSamples pixel = model.pixel(next_x, next_y);
            modelled[next_y * VIEW_WIDTH + next_x] = from_model(pixel);
            if (options.late && is_late(next_x, next_y)) {
                expected.push_back({kind_late, 0, 0, 0, 2048, true});
                ++late_expected;
            } else {
                for (int index = 0; index < pixel.count; ++index) {
                    const auto& source = pixel.sample[index];
                    bool fetch = pixel.kind == Kind::fetch;
                    expected.push_back({int(pixel.kind), source.camera, fetch ? source.u : 0, fetch ? source.v : 0,
                                        source.weight, index + 1 == pixel.count});
                }
            }
        }
        Expected want = expected.front();
        expected.pop_front();
        ++samples;
        if (x < VIEW_WIDTH && y < VIEW_HEIGHT) {
            Outcome& seen = rtl[y * VIEW_WIDTH + x];
            if (seen.kind < 0 || seen.count == 2)
                seen = Outcome{};
            seen.kind = kind;
            seen.camera[seen.count] = camera;
            seen.u[seen.count] = u;
            seen.v[seen.count] = v;
            seen.weight[seen.count] = weight;
            ++seen.count;
        }
        bool same = kind == want.kind && camera == want.camera && u == want.u && v == want.v &&
                    weight == want.weight && bool(last) == want.last && x == next_x && y == next_y;
        if (!same) {
            if (mismatches < (getenv("GEOMETRY_SHOW") ? 100000u : 20u))
                std::printf("mismatch at (%d, %d): rtl kind %d camera %d u %d v %d weight %d last %d at (%d, %d), "
                            "model kind %d camera %d u %d v %d weight %d last %d\n",
                            next_x, next_y, kind, camera, u, v, weight, last, x, y, want.kind, want.camera, want.u,
                            want.v, want.weight, int(want.last));
            ++mismatches;
        }
        if (expected.empty()) {
            ++pixels;
            output_y = next_y;
            if (++next_x == VIEW_WIDTH) {
                next_x = 0;
                ++next_y;
            }
        }
    }
    for (int count = 0; count < 64; ++count) {
        tick();
        uint8_t event = top.events;
        gray += event & 1;
        capped += (event >> 2) & 1;
        late_skipped += (event >> 3) & 1;
        substituted += (event >> 4) & 1;
    }

    const auto& counters = model.counters();
    bool counts_match = options.late ? late_skipped == late_expected
                                     : capped == counters.capped && substituted == counters.substituted &&
                                           gray == counters.gray && late_skipped == 0;
    std::printf("view %d %dx%d %s dropped 0x%x%s%s: %llu pixels, %llu samples, %llu mismatches, %llu cycles\n", VIEW,
                VIEW_WIDTH, VIEW_HEIGHT, options.registers.c_str(), options.dropped, options.disable ? " disabled" : "",
                options.late ? " late" : "", (unsigned long long)pixels, (unsigned long long)samples,
                (unsigned long long)mismatches, (unsigned long long)cycle);
    std::printf("events rtl capped %llu substituted %llu gray %llu late_skipped %llu, model capped %llu substituted "
                "%llu gray %llu, late expected %llu (%llu left out)\n",
                (unsigned long long)capped, (unsigned long long)substituted, (unsigned long long)gray,
                (unsigned long long)late_skipped, (unsigned long long)counters.capped,
                (unsigned long long)counters.substituted, (unsigned long long)counters.gray,
                (unsigned long long)late_expected, (unsigned long long)left_out);

    for (const auto& point : options.show) {
        int x = point[0], y = point[1];
        if (x < 0 || x >= VIEW_WIDTH || y < 0 || y >= VIEW_HEIGHT) {
            std::printf("show (%d, %d): outside the view\n", x, y);
            continue;
        }
        std::printf("show (%d, %d): rtl %s, model %s, double%s\n", x, y, describe(rtl[y * VIEW_WIDTH + x]).c_str(),
                    describe(modelled[y * VIEW_WIDTH + x]).c_str(), describe(model.map_double(x, y)).c_str());
    }

    int unmet = 0;
    for (const Expectation& expectation : options.expectations) {
        const std::vector<int>& value = expectation.values;
        char detail[320] = "";
        bool met = false;
        auto inside = [](int x, int y) { return x >= 0 && x < VIEW_WIDTH && y >= 0 && y < VIEW_HEIGHT; };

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

        // largest change of one camera's RTL weight between neighbours, and substitutions
        struct Steps {
            int largest = 0, at = 0, first = 0, last = 0, substituted = 0;
        };
        auto steps = [&](const std::vector<std::array<int, 2>>& points, int camera) {
            Steps result;
            for (size_t index = 0; index < points.size(); ++index) {
                const Outcome& outcome = rtl[points[index][1] * VIEW_WIDTH + points[index][0]];
                int weight = weight_of(outcome, camera);
                result.substituted += outcome.kind != int(Kind::fetch);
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
            const Outcome& outcome = rtl[y * VIEW_WIDTH + x];
            Kind kind = expectation.rule == Rule::nearest ? Kind::fetch : Kind::gray;
            met = outcome.kind == int(kind) && outcome.count > 0 && outcome.camera[0] == camera;
            std::snprintf(detail, sizeof detail, "rtl %s, double%s", describe(outcome).c_str(),
                          describe(model.map_double(x, y)).c_str());
            break;
        }
        case Rule::axis: {
            int x = value[0], y = value[1], camera = value[2];
            if (!inside(x, y) || camera < 0 || camera > 3)
                break;
            const Outcome& outcome = rtl[y * VIEW_WIDTH + x];
            DoublePixel exact = model.map_double(x, y);
            uint32_t base = uint32_t(camera) * svm::regs::CAM_ROTATION_STRIDE;
            int center_x = int(registers.read(svm::regs::CAM_CENTER_X_ADDR + base) & 0xfffff);
            int center_y = int(registers.read(svm::regs::CAM_CENTER_Y_ADDR + base) & 0xfffff);
            int weight = weight_of(outcome, camera);
            bool centred = false;
            for (int index = 0; index < outcome.count; ++index)
                if (outcome.camera[index] == camera)
                    centred = std::abs(outcome.u[index] - center_x) <= 1 && std::abs(outcome.v[index] - center_y) <= 1;
            bool on_axis = exact.camera[camera].valid && exact.camera[camera].angle < 1e-3;
            met = on_axis && outcome.kind == int(Kind::fetch) && weight > 0 && weight <= 2048 && centred;
            std::snprintf(detail, sizeof detail, "camera %d %.4f deg off axis, principal point (%.2f, %.2f), rtl %s",
                          camera, exact.camera[camera].angle * 180 / M_PI, center_x / 256.0, center_y / 256.0,
                          describe(outcome).c_str());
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
                int weight = weight_of(rtl[point[1] * VIEW_WIDTH + point[0]], camera);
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
            int cap = int(registers.read(svm::regs::SECOND_CAP_ADDR + VIEW * svm::regs::SECOND_CAP_STRIDE) & 0xfff);
            int most = 0, on_line = 0, substituted_pixels = 0;
            for (int y = 0; y < VIEW_HEIGHT; ++y) {
                int seams = 0;
                for (int x = 0; x < VIEW_WIDTH; ++x) {
                    seams += rtl[y * VIEW_WIDTH + x].count == 2;
                    substituted_pixels += rtl[y * VIEW_WIDTH + x].kind == int(Kind::substitute);
                }
                most = std::max(most, seams);
                if (y == line)
                    on_line = seams;
            }
            met = most <= cap && on_line >= value[1] && on_line <= value[2] && substituted_pixels == 0 &&
                  capped == counters.capped;
            std::snprintf(detail, sizeof detail,
                          "line %d has %d seam pixels (%d to %d), at most %d a line against SECOND_CAP %d, "
                          "%d substituted, capped rtl %llu model %llu",
                          line, on_line, value[1], value[2], most, cap, substituted_pixels,
                          (unsigned long long)capped, (unsigned long long)counters.capped);
            break;
        }
        }
        if (!detail[0])
            std::snprintf(detail, sizeof detail, "point or segment outside the view");
        std::printf("expect %s: %s: %s\n", met ? "pass" : "FAIL", expectation.text.c_str(), detail);
        unmet += !met;
    }

    if (pixels != uint64_t(total) || mismatches != 0 || !counts_match || other_events != 0 || unmet != 0) {
        std::printf("FAIL\n");
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
