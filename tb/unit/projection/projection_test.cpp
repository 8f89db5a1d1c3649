#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>

#include "Vsvm_projection.h"
#include "Vsvm_projection_svm_projection_pkg.h"
#include "verilated.h"

#include "bits.h"
#include "geometry_cases.h"
#include "svm_geometry.h"
#include "svm_regs.h"

#ifndef CAMERA_WIDTH
#define CAMERA_WIDTH 1280
#endif
#ifndef CAMERA_HEIGHT
#define CAMERA_HEIGHT 800
#endif

namespace {

using svm::geometry::Registers;
using namespace geometry_cases;

constexpr int latency = Vsvm_projection_svm_projection_pkg::LATENCY;
constexpr double pi_value = 3.14159265358979323846;
constexpr int64_t row_mask = (int64_t(1) << 40) - 1;
constexpr int32_t coordinate_high = (1 << 20) - 1;

// camera_registers_t, least significant field first
constexpr int camera_bits = 395;
constexpr int field_limit_lsb = 0;
constexpr int position_lsb = 18;
constexpr int poly_lsb = 66;
constexpr int scale_y_lsb = 156;
constexpr int scale_x_lsb = 174;
constexpr int center_y_lsb = 192;
constexpr int center_x_lsb = 212;
constexpr int rotation_lsb = 232;
constexpr int enable_lsb = 394;

using Rows = std::array<int64_t, 3>;

struct Expected {
    uint64_t cycle;
    int camera;
    Rows rows;
    svm::geometry::ProjectionResult result;
};

enum class RayKind { supported, sphere, axis, wide, zero, ends, small, raw, count };
const char* ray_names[] = {"supported", "sphere", "axis", "wide", "zero", "ends", "small", "raw"};

enum class CalibrationKind { random, lens_corner, scale_corner, full_range, count };
const char* calibration_names[] = {"random", "lens corner", "scale corner", "full range"};

class Bench {
public:
    Bench(uint64_t seed, int gap_percent) : random(seed), draw(seed), gap_percent(gap_percent), check("projection")
    {
        context = std::make_unique<VerilatedContext>();
        dut = std::make_unique<Vsvm_projection>(context.get());
    }

    void tick()
    {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        cycle++;
        collect();
    }

    void reset(int cycles)
    {
        dut->reset = 1;
        dut->in_valid = 0;
        for (int index = 0; index < cycles; index++)
            tick();
        dut->reset = 0;
        pending.clear();
    }

    // the camera registers must not change while a projection is in flight
    void drain()
    {
        dut->in_valid = 0;
        for (int index = 0; index < latency + 2; index++)
            tick();
        check.expect(pending.empty(), "%zu projections never came out", pending.size());
        pending.clear();
    }

    void load(const Registers& source)
    {
        using namespace svm::regs;
        registers = source;
        for (int camera = 0; camera < 4; camera++) {
            uint32_t* words = dut->cameras[camera].data();
            std::memset(words, 0, sizeof(uint32_t) * ((camera_bits + 31) / 32));
            uint32_t base = uint32_t(camera) * CAM_ROTATION_STRIDE;
            auto read = [&](uint32_t address) { return source.read(address + base); };
            set_bits(words, enable_lsb, 1, read(CAM_ENABLE_ADDR) & 1);
            for (int element = 0; element < 9; element++)
                set_bits(words, rotation_lsb + 18 * element, 18, read(CAM_ROTATION_ADDR + element));
            set_bits(words, center_x_lsb, 20, read(CAM_CENTER_X_ADDR));
            set_bits(words, center_y_lsb, 20, read(CAM_CENTER_Y_ADDR));
            set_bits(words, scale_x_lsb, 18, read(CAM_SCALE_X_ADDR));
            set_bits(words, scale_y_lsb, 18, read(CAM_SCALE_Y_ADDR));
            for (int term = 0; term < 5; term++)
                set_bits(words, poly_lsb + 18 * term, 18, read(CAM_POLY_ADDR + term));
            for (int axis = 0; axis < 3; axis++)
                set_bits(words, position_lsb + 16 * axis, 16, read(CAM_POSITION_ADDR + axis));
            set_bits(words, field_limit_lsb, 18, read(CAM_FIELD_LIMIT_ADDR));
        }
    }

    void issue(int camera, const Rows& rows)
    {
        while (random.chance(gap_percent)) {
            dut->in_valid = 0;
            tick();
        }
        dut->in_valid = 1;
        dut->in_camera = uint8_t(camera);
        for (int row = 0; row < 3; row++)
            dut->in_q[row] = uint64_t(rows[row] & row_mask);
        Expected expected{cycle + latency, camera, rows,
                          svm::geometry::project_rows(registers, camera, rows[0], rows[1], rows[2], CAMERA_WIDTH,
                                                      CAMERA_HEIGHT)};
        pending.push_back(expected);
        tick();
        dut->in_valid = 0;
        issued++;
        covered += expected.result.covered;
        const auto& result = expected.result;
        saturated += std::abs(result.u) >= coordinate_high || std::abs(result.v) >= coordinate_high;
    }

    void collect()
    {
        if (!dut->out_valid)
            return;
        if (!check.expect(!pending.empty(), "output at cycle %llu without a projection in flight",
                          (unsigned long long)cycle))
            return;
        Expected expected = pending.front();
        pending.pop_front();
        int32_t u = int32_t(sign_extend(dut->out_u, 21));
        int32_t v = int32_t(sign_extend(dut->out_v, 21));
        const auto& result = expected.result;
        bool same = cycle == expected.cycle && u == result.u && v == result.v &&
                    bool(dut->out_covered) == result.covered && int32_t(dut->out_lens) == result.lens;
        compared++;
        check.expect(same,
                     "calibration %d (%s), camera %d, Q (%lld, %lld, %lld): cycle %llu/%llu u %d/%d v %d/%d "
                     "covered %d/%d lens %d/%d (rtl/model)",
                     calibration, calibration_names[int(calibration_kind)], expected.camera,
                     (long long)expected.rows[0], (long long)expected.rows[1], (long long)expected.rows[2],
                     (unsigned long long)cycle, (unsigned long long)expected.cycle, u, result.u, v, result.v,
                     dut->out_covered, result.covered, dut->out_lens, result.lens);
    }

    Random random;
    std::mt19937_64 draw;
    int gap_percent;
    Checker check;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vsvm_projection> dut;
    Registers registers;
    std::deque<Expected> pending;
    uint64_t cycle = 0;
    long issued = 0;
    long compared = 0;
    long covered = 0;
    long saturated = 0;
    int calibration = 0;
    CalibrationKind calibration_kind = CalibrationKind::random;
};

double uniform(std::mt19937_64& draw, double low, double high)
{
    return std::uniform_real_distribution<double>(low, high)(draw);
}

// supported lenses and sizes, scaled from 1280 x 800 to the frame in use
CameraSetting supported_camera(std::mt19937_64& draw, CalibrationKind kind, int corner)
{
    CameraSetting camera;
    double size = CAMERA_WIDTH / 1280.0;
    auto pick = [&](int bit, double low, double high) { return ((corner >> bit) & 1) ? high : low; };
    if (kind == CalibrationKind::random) {
        camera.lens.blend = uniform(draw, 0, 1);
        camera.lens.scale = uniform(draw, 0.9, 1.1);
        camera.lens.extra = {0, uniform(draw, -0.01, 0.01), uniform(draw, -0.001, 0.001), uniform(draw, -1e-4, 1e-4),
                             uniform(draw, -2e-5, 2e-5)};
        camera.scale_x = uniform(draw, 256, 768) * size;
        camera.scale_y = uniform(draw, 256, 768) * size;
        camera.center_x = uniform(draw, 576, 704) * size;
        camera.center_y = uniform(draw, 336, 464) * size;
    } else {
        camera.lens.blend = pick(0, 0, 1);
        camera.lens.scale = pick(1, 0.9, 1.1);
        camera.lens.extra = {0, pick(2, -0.01, 0.01), pick(3, -0.001, 0.001), pick(4, -1e-4, 1e-4), pick(5, -2e-5, 2e-5)};
        camera.scale_x = pick(6, 256, 768) * size;
        camera.scale_y = pick(7, 256, 768) * size;
        camera.center_x = pick(8, 576, 704) * size;
        camera.center_y = pick(9, 336, 464) * size;
    }
    return camera;
}

Registers make_calibration(Bench& bench, CalibrationKind kind, int index)
{
    using namespace svm::regs;
    std::array<CameraSetting, 4> cameras;
    for (int camera = 0; camera < 4; camera++) {
        int corner = index * 4 + camera;
        if (kind == CalibrationKind::lens_corner)
            corner &= 0x3f;
        else if (kind == CalibrationKind::scale_corner)
            corner = (corner & 0x3) | (corner << 4 & 0x3c0);
        cameras[camera] = supported_camera(bench.draw, kind, corner);
    }
    Registers registers = make_registers(cameras, ViewSetting{});
    if (kind != CalibrationKind::full_range)
        return registers;

    // any field value, with the ends of each range drawn often
    auto any = [&](int width) -> uint32_t {
        uint32_t mask = (1u << width) - 1;
        switch (bench.random.below(6)) {
        case 0: return 0;
        case 1: return mask;
        case 2: return 1u << (width - 1);
        case 3: return mask >> 1;
        default: return uint32_t(bench.random.next()) & mask;
        }
    };
    for (uint32_t camera = 0; camera < 4; camera++) {
        uint32_t base = camera * CAM_ROTATION_STRIDE;
        for (uint32_t term = 0; term < 5; term++)
            registers.write(CAM_POLY_ADDR + base + term, any(18));
        registers.write(CAM_SCALE_X_ADDR + base, any(18));
        registers.write(CAM_SCALE_Y_ADDR + base, any(18));
        registers.write(CAM_CENTER_X_ADDR + base, any(20));
        registers.write(CAM_CENTER_Y_ADDR + base, any(20));
    }
    return registers;
}

// rows of a direction at the given off-axis angle whose largest component has the given size,
// supported views giving 2^30 to 2^38
Rows direction_rows(double angle, double azimuth, double largest_size)
{
    double direction[3] = {std::sin(angle) * std::cos(azimuth), std::sin(angle) * std::sin(azimuth), std::cos(angle)};
    double largest = std::max({std::abs(direction[0]), std::abs(direction[1]), std::abs(direction[2])});
    Rows rows;
    for (int axis = 0; axis < 3; axis++)
        rows[axis] = std::llround(direction[axis] / largest * largest_size);
    return rows;
}

double supported_size(std::mt19937_64& draw) { return std::exp2(uniform(draw, 30, 38)); }

int64_t row_at_end(Random& random)
{
    int length = int(random.below(41));
    int64_t value;
    switch (random.below(5)) {
    case 0: value = length == 0 ? 0 : int64_t(1) << (length - 1); break;
    case 1: value = (int64_t(1) << length) - 1; break;
    case 2: value = (int64_t(1) << 39) - 1; break;
    case 3: value = (length == 0 ? 0 : int64_t(1) << (length - 1)) + 1; break;
    default: value = int64_t(random.next() & row_mask) >> (40 - std::max(length, 1)); break;
    }
    value = std::min<int64_t>(value, (int64_t(1) << 39) - 1);
    if (random.chance(50))
        value = value == (int64_t(1) << 39) - 1 && random.chance(30) ? -(int64_t(1) << 39) : -value;
    return value;
}

Rows make_ray(Bench& bench, RayKind kind)
{
    std::mt19937_64& draw = bench.draw;
    Random& random = bench.random;
    double azimuth = uniform(draw, -pi_value, pi_value);
    switch (kind) {
    case RayKind::supported:
        return direction_rows(uniform(draw, 0, 97 * pi_value / 180), azimuth, supported_size(draw));
    case RayKind::sphere:
        return direction_rows(std::acos(uniform(draw, -1, 1)), azimuth, supported_size(draw));
    case RayKind::axis: {
        // exactly on the axis, or within 10^-7 to 0.03 rad of it on either side
        if (random.chance(20)) {
            int64_t size = std::llround(supported_size(draw));
            return {0, 0, random.chance(50) ? size : -size};
        }
        double angle = std::pow(10.0, uniform(draw, -7, -1.5));
        return direction_rows(random.chance(70) ? angle : pi_value - angle, azimuth, supported_size(draw));
    }
    case RayKind::wide: {
        // around 95 degrees and past the clamp of the angle tables at c = -1/8
        double angle = random.chance(70) ? uniform(draw, 93, 99) : uniform(draw, 85, 180);
        return direction_rows(angle * pi_value / 180, azimuth, supported_size(draw));
    }
    case RayKind::zero: {
        if (random.chance(30))
            return {0, 0, 0};
        Rows rows = direction_rows(std::acos(uniform(draw, -1, 1)), azimuth, supported_size(draw));
        static const int zeros[6][3] = {{1, 0, 0}, {0, 1, 0}, {0, 0, 1}, {1, 1, 0}, {1, 0, 1}, {0, 1, 1}};
        int pattern = int(random.below(6));
        for (int axis = 0; axis < 3; axis++)
            if (zeros[pattern][axis])
                rows[axis] = 0;
        return rows;
    }
    case RayKind::ends:
        return {row_at_end(random), row_at_end(random), row_at_end(random)};
    case RayKind::small: {
        // fewer than 18 bits, so that block normalization shifts left
        double size = std::exp2(uniform(draw, 0, 18));
        return direction_rows(std::acos(uniform(draw, -1, 1)), azimuth, size);
    }
    default: {
        Rows rows;
        for (int64_t& row : rows)
            row = sign_extend(random.next(), 40);
        return rows;
    }
    }
}

}  // namespace

int main(int argc, char** argv)
{
    uint64_t seed = 1;
    long count = 200000;
    int gap_percent = 10;
    int per_calibration = 500;
    for (int index = 1; index < argc; index++) {
        std::string argument = argv[index];
        if (argument == "--seed" && index + 1 < argc)
            seed = std::strtoull(argv[++index], nullptr, 0);
        else if (argument == "--count" && index + 1 < argc)
            count = std::strtol(argv[++index], nullptr, 0);
        else if (argument == "--gaps" && index + 1 < argc)
            gap_percent = std::atoi(argv[++index]);
        else {
            std::fprintf(stderr, "usage: %s [--seed N] [--count N] [--gaps PERCENT]\n", argv[0]);
            return 2;
        }
    }

    Bench bench(seed, gap_percent);
    bench.reset(4);
    std::printf("projection %dx%d, latency %d, seed %llu, %ld projections\n", CAMERA_WIDTH, CAMERA_HEIGHT, latency,
                (unsigned long long)seed, count);

    std::array<long, int(RayKind::count)> ray_counts{};
    std::array<long, int(CalibrationKind::count)> calibration_counts{};
    long done = 0;
    while (done < count) {
        // calibrations in turn: random, lens corner, scale corner, full range
        CalibrationKind kind = CalibrationKind(bench.calibration % int(CalibrationKind::count));
        bench.drain();
        bench.calibration_kind = kind;
        bench.load(make_calibration(bench, kind, bench.calibration / int(CalibrationKind::count)));
        calibration_counts[int(kind)]++;

        for (int index = 0; index < per_calibration && done < count; index++, done++) {
            static const int shares[] = {35, 10, 10, 15, 5, 10, 5, 10};
            int pick = int(bench.random.below(100));
            int ray = 0;
            while (pick >= shares[ray]) {
                pick -= shares[ray];
                ray++;
            }
            Rows rows = make_ray(bench, RayKind(ray));
            ray_counts[ray]++;
            bench.issue(int(bench.random.below(4)), rows);
        }

        // one reset in mid-traffic, whose projections in flight must vanish
        if (bench.calibration == 3) {
            bench.drain();
            for (int index = 0; index < latency / 2; index++)
                bench.issue(0, make_ray(bench, RayKind::supported));
            bench.reset(3);
            for (int index = 0; index < latency + 2; index++)
                bench.tick();
        }
        bench.calibration++;
    }
    bench.drain();

    for (int kind = 0; kind < int(RayKind::count); kind++)
        std::printf("  rays %-10s %ld\n", ray_names[kind], ray_counts[kind]);
    for (int kind = 0; kind < int(CalibrationKind::count); kind++)
        std::printf("  calibrations %-12s %ld\n", calibration_names[kind], calibration_counts[kind]);
    std::printf("  compared %ld of %ld issued (%ld before the reset dropped), %ld covered, %ld saturated\n",
                bench.compared, bench.issued, bench.issued - bench.compared, bench.covered, bench.saturated);

    bench.check.expect(bench.compared >= count, "only %ld of %ld projections compared", bench.compared, count);
    bench.check.expect(bench.covered > 0 && bench.covered < bench.compared, "coverage never changed (%ld covered)",
                       bench.covered);
    bench.check.expect(bench.saturated > 0, "no projection saturated");
    bench.dut->final();
    return bench.check.finish();
}
