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
        Result result;
        run(self_test ? 8 : calibrations, self_test ? ViewGeometry::Fault::angle : ViewGeometry::Fault::none, result);
        std::printf("projection alone: %ld covered rays over %d calibrations, worst %.5f px (limit %.3f)\n",
                    result.samples, self_test ? 8 : calibrations, result.worst, limit);
        std::printf("worst at %s\n", result.where.c_str());
        bool failed = result.samples == 0 || result.worst > limit;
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
