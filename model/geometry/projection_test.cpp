#include "geometry_cases.h"
#include "geometry_internal.h"

#include <cstdio>
#include <cstring>
#include <string>

using namespace geometry_cases;
using svm::geometry::CameraRegisters;
using svm::geometry::ViewGeometry;

namespace {

// shares of normalization, angle, polynomial and scale in the error budget
constexpr double limit = 0.030;
constexpr int rays_per_calibration = 20000;

double uniform(std::mt19937_64& random, double low, double high)
{
    return std::uniform_real_distribution<double>(low, high)(random);
}

CameraSetting calibration(int index, std::mt19937_64& random)
{
    CameraSetting camera;
    if (index < 64) {
        auto pick = [&](int bit, double low, double high) { return (index >> bit) & 1 ? high : low; };
        camera.scale_x = pick(0, 256, 768);
        camera.scale_y = pick(1, 256, 768);
        camera.lens.blend = pick(2, 0, 1);
        camera.lens.scale = pick(3, 0.9, 1.1);
        double sign = pick(4, -1, 1);
        camera.lens.extra = {0, sign * 0.01, -sign * 0.001, sign * 1e-4, -sign * 2e-5};
        camera.center_x = pick(5, 576, 704);
        camera.center_y = pick(5, 336, 464);
    } else {
        camera.scale_x = uniform(random, 256, 768);
        camera.scale_y = uniform(random, 256, 768);
        camera.center_x = uniform(random, 576, 704);
        camera.center_y = uniform(random, 336, 464);
        camera.lens.blend = uniform(random, 0, 1);
        camera.lens.scale = uniform(random, 0.9, 1.1);
        camera.lens.extra = {0, uniform(random, -0.01, 0.01), uniform(random, -0.001, 0.001),
                             uniform(random, -1e-4, 1e-4), uniform(random, -2e-5, 2e-5)};
    }
    return camera;
}

struct Result {
    double worst = 0;
    long samples = 0;
    std::string where;
};

void run(int calibrations, ViewGeometry::Fault fault, Result& result)
{
    std::mt19937_64 random(20261221);
    for (int index = 0; index < calibrations; ++index) {
        std::array<CameraSetting, 4> cameras;
        cameras[0] = calibration(index, random);
        CameraRegisters camera = CameraRegisters::read(make_registers(cameras, ViewSetting()), 0);
        for (int draw = 0; draw < rays_per_calibration; ++draw) {
            // off-axis angle up to 95 degrees, rows of 21 to 40 bits
            double angle = draw < 16 ? draw * 1e-4 : uniform(random, 0, 95 * degree);
            double azimuth = uniform(random, -pi, pi);
            double size = std::ldexp(1.0, int(uniform(random, 20, 39)));
            std::array<int64_t, 3> rows = {std::llround(size * std::sin(angle) * std::cos(azimuth)),
                                           std::llround(size * std::sin(angle) * std::sin(azimuth)),
                                           std::llround(size * std::cos(angle))};
            svm::geometry::ProjectionDetail detail =
                svm::geometry::project_detail(camera, rows, camera_width, camera_height, fault);
            if (!detail.valid || !detail.inside)
                continue;
            double x = double(rows[0]), y = double(rows[1]), z = double(rows[2]);
            double exact_angle = std::atan2(std::hypot(x, y), z);
            double radius = svm::geometry::poly_radius(camera.poly, exact_angle);
            double turn = std::atan2(y, x);
            double u = camera.center_x / 256.0 + camera.scale_x / 256.0 * radius * std::cos(turn);
            double v = camera.center_y / 256.0 + camera.scale_y / 256.0 * radius * std::sin(turn);
            double error = std::max(std::abs(detail.u / 256.0 - u), std::abs(detail.v / 256.0 - v));
            ++result.samples;
            if (error > result.worst) {
                result.worst = error;
                char text[200];
                std::snprintf(text, sizeof text, "calibration %d, rows (%lld, %lld, %lld), angle %.3f deg, u %.4f vs %.4f, v %.4f vs %.4f",
                              index, (long long)rows[0], (long long)rows[1], (long long)rows[2], exact_angle / degree,
                              detail.u / 256.0, u, detail.v / 256.0, v);
                result.where = text;
            }
        }
    }
}

// every register value and every row value must give a result, so the model never stops on an
// operand out of range; returns the number of projections and pixels formed
long full_range(int draws)
{
    std::mt19937_64 random(20261222);
    long formed = 0;
    for (int draw = 0; draw < draws; ++draw) {
        svm::geometry::Registers registers;
        for (uint32_t address = 0x100; address < 0x180; ++address)
            registers.write(address, uint32_t(random()));
        for (uint32_t address = 0x200; address < 0x21c; ++address)
            registers.write(address, uint32_t(random()));
        registers.write(0x200, (draw % 3) | 0x10);

        // every fourth draw puts the view's steps, origin, slope and focal length at their extremes
        if (draw % 4 == 3) {
            using namespace svm::regs;
            for (uint32_t address = GROUND_ORIGIN_ADDR; address < PANO_AZIMUTH_ADDR; ++address)
                registers.write(address, random() & 1 ? 0x7fffff : 0x800000);
            for (uint32_t address = PANO_AZIMUTH_STEP_ADDR; address <= PANO_SLOPE_STEP_ADDR; ++address)
                registers.write(address, random() & 1 ? 0x7fffff : 0x800000);
            registers.write(VIEW_FOCAL_ADDR, 0xfffff);
        }
        for (int camera = 0; camera < 4; ++camera)
            for (int ray = 0; ray < 2000; ++ray) {
                int bits = int(random() % 41);
                auto row = [&]() { return bits == 0 ? 0 : int64_t(random() >> (64 - bits)) - (int64_t(1) << (bits - 1)); };
                svm::geometry::project_rows(registers, camera, row(), row(), row(), camera_width, camera_height);
                ++formed;
            }
        ViewGeometry geometry(registers, 0, camera_width, camera_height, unsigned(draw & 15));
        for (int line = 0; line < 4; ++line)
            for (int x = 0; x < 1920; ++x) {
                geometry.pixel(x, line == 3 ? 1079 : line * 359);
                ++formed;
            }
    }
    return formed;
}

// the weight group's tables against their functions, every input value
bool table_accuracy()
{
    using namespace svm::geometry;
    const double bands[5] = {0, 3, 5, 95, 97.2};
    double angle_worst[4] = {0, 0, 0, 0};
    for (int64_t key = -8192; key <= 65536; ++key) {
        double exact = std::acos(key / 65536.0);
        double error = std::abs(arc_cosine(key) / 65536.0 - exact);
        for (int band = 0; band < 4; ++band)
            if (exact / degree >= bands[band] && exact / degree < bands[band + 1])
                angle_worst[band] = std::max(angle_worst[band], error);
    }
    double reciprocal_worst = 0;
    for (int64_t angle = 1 << 10; angle < (1 << 17); ++angle)
        reciprocal_worst = std::max(reciprocal_worst, std::abs(reciprocal(angle) * (angle / 4294967296.0) - 1));
    double root_worst = 0;
    for (uint64_t length = uint64_t(1) << 30; length < (uint64_t(1) << 32); length += 4093) {
        KeyRoot root = key_root(length);
        root_worst = std::max(root_worst, std::abs(std::ldexp(double(root.root), -17 - root.exponent / 2) *
                                                        std::sqrt(double(length)) - 1));
    }
    double sine_worst = 0;
    for (int64_t position = 0; position <= (int64_t(1) << 22); ++position)
        sine_worst = std::max(sine_worst, std::abs(sine_quarter(position) / 262144.0 -
                                                       std::sin(pi / 2 * double(position) / 4194304.0)));
    std::printf("acos table: worst %.6f rad below 3 deg, %.6f from 3 to 5, %.6f from 5 to 95 (limit 0.0001), "
                "%.6f from 95 to 97.2\n", angle_worst[0], angle_worst[1], angle_worst[2], angle_worst[3]);
    std::printf("reciprocal table: worst relative %.2e up to 2 rad, key_rsqrt table: worst relative %.2e (limit 3.05e-05 each)\n",
                reciprocal_worst, root_worst);
    std::printf("sine table: worst %.2e (limit 3.82e-06)\n", sine_worst);
    return angle_worst[2] <= 1e-4 && reciprocal_worst <= std::ldexp(1.0, -15) && root_worst <= std::ldexp(1.0, -15) &&
           sine_worst <= std::ldexp(1.0, -18);
}

}  // namespace

int main(int argc, char** argv)
{
    int calibrations = 264;
    bool self_test = false;
    for (int index = 1; index < argc; ++index) {
        if (!std::strcmp(argv[index], "--self-test"))
            self_test = true;
        else if (!std::strcmp(argv[index], "--calibrations") && index + 1 < argc)
            calibrations = std::atoi(argv[++index]);
        else {
            std::fprintf(stderr, "usage: %s [--self-test] [--calibrations N]\n", argv[0]);
            return 2;
        }
    }
    try {
        if (!self_test)
            std::printf("full register and row range: %ld projections and pixels formed\n", full_range(300));
        bool tables = self_test || table_accuracy();
        Result result;
        run(self_test ? 8 : calibrations, self_test ? ViewGeometry::Fault::angle : ViewGeometry::Fault::none, result);
        std::printf("projection alone: %ld covered rays over %d calibrations, worst %.5f px (limit %.3f)\n",
                    result.samples, self_test ? 8 : calibrations, result.worst, limit);
        std::printf("worst at %s\n", result.where.c_str());
        bool failed = result.samples == 0 || result.worst > limit || !tables;
        if (self_test) {
            std::printf(failed ? "PASS: planted angle fault caught\n" : "FAIL: planted angle fault missed\n");
            return failed ? 0 : 1;
        }
        std::printf(failed ? "FAIL\n" : "PASS\n");
        return failed ? 1 : 0;
    } catch (const std::exception& error) {
        std::printf("FAIL: %s\n", error.what());
        return 1;
    }
}
