#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace svm::geometry {

constexpr int cameras = 4;
constexpr int weight_one = 2048;

enum class ViewMode { perspective = 0, ground = 1, panorama = 2 };

// raw 32-bit words by word address, as the active set after COMMIT
struct Registers {
    std::vector<uint32_t> words = std::vector<uint32_t>(0x10000, 0);

    Registers();
    uint32_t read(uint32_t address) const { return words.at(address); }
    void write(uint32_t address, uint32_t data) { words.at(address) = data; }

    // register-set text format, throws std::runtime_error naming the line
    static Registers parse(const std::string& text);
    static Registers load(const std::string& path);
};

// same codes as sample_kind_t
enum class Kind : uint8_t { fetch = 0, gray = 1, substitute = 2 };

// u and v are s12.8, weight 2048 = 1.0
struct Sample {
    uint8_t camera = 0;
    int32_t u = 0;
    int32_t v = 0;
    uint16_t weight = weight_one;
};

// gray and substitute pixels carry one sample with u = v = 0
struct PixelSamples {
    Kind kind = Kind::substitute;
    uint8_t count = 1;
    bool capped = false;
    std::array<Sample, 2> sample{};
};

struct Counters {
    uint64_t capped = 0;
    uint64_t substituted = 0;
    uint64_t gray = 0;
};

// angle in radians, u and v in source pixels, weight from 0 to 1
struct DoubleProjection {
    bool valid = false;
    double angle = 0;
    double u = 0;
    double v = 0;
    double minification = 0;
    bool covered = false;
    double weight = 0;
};

// order lists the enabled cameras, nearest first, ranked in double
struct DoublePixel {
    std::array<DoubleProjection, cameras> camera{};
    std::array<int, cameras> order{};
    int enabled = 0;
};

// register values of one camera, sign-extended where the format is signed
struct CameraRegisters {
    bool enabled = false;
    std::array<int32_t, 9> rotation{};
    int32_t center_x = 0, center_y = 0, scale_x = 0, scale_y = 0;
    std::array<int32_t, 5> poly{};
    std::array<int32_t, 3> position{};
    int32_t field_limit = 0;

    static CameraRegisters read(const Registers& registers, int camera);
};

// u and v s12.8, lens u1.17 (r / sin a of the lens, saturated)
struct ProjectionResult {
    int32_t u = 0;
    int32_t v = 0;
    bool covered = false;
    int32_t lens = 0;
};

// projection of one camera ray given as its three 40-bit rows (x, y, z), with covered set by the
// range and window rule alone (the field limit is not applied); a zero ray is not covered
ProjectionResult project_rows(const Registers& registers, int camera, int64_t qx, int64_t qy, int64_t qz,
                              int camera_width, int camera_height);

class ViewGeometry {
public:
    ViewGeometry(const Registers& registers, int view, int camera_width, int camera_height,
                 unsigned dropped_mask = 0);

    // call in raster order, x from 0 on every line, lines from 0
    PixelSamples pixel(int x, int y);

    // same view in double precision from the same register values, any order
    DoublePixel map_double(int x, int y) const;

    const Counters& counters() const { return counters_; }
    ViewMode mode() const { return mode_; }

    // pixel error of each stage of one projection, for the error budget
    struct StageErrors {
        double ray = 0, rotation = 0, angle = 0, polynomial = 0, scale = 0;
    };
    StageErrors stage_errors(int camera, int x, int y) const;

    // planted faults for the accuracy self-test, none in normal use
    enum class Fault { none, ray, rotation, angle, polynomial, scale };
    void plant(Fault fault) { fault_ = fault; }

private:
    struct Ray {
        bool valid = false;
        std::array<int64_t, 3> rows{};
        uint64_t length = 0;
    };

    Ray ray(int camera, int x, int y) const;
    DoubleProjection project_double(int camera, int x, int y) const;
    void line_start(int y);

    std::array<CameraRegisters, cameras> cameras_{};
    ViewMode mode_ = ViewMode::perspective;
    bool view_enabled_ = false;
    int camera_width_ = 0;
    int camera_height_ = 0;
    unsigned dropped_ = 0;
    Fault fault_ = Fault::none;

    std::array<int32_t, 9> view_rotation_{};
    int32_t focal_ = 0, center_x_ = 0, center_y_ = 0;
    std::array<int32_t, 2> ground_origin_{}, ground_column_{}, ground_row_{};
    int64_t ground_step_ = 0;
    uint32_t azimuth_ = 0;
    int32_t azimuth_step_ = 0, slope_ = 0, slope_step_ = 0;
    uint32_t second_cap_ = 0;
    int32_t blend_band_ = 0, angle_min_ = 0;

    // frame terms of the setup engine, per camera and row
    std::array<std::array<int64_t, 3>, cameras> start_{}, column_{}, line_step_{};
    std::array<int64_t, cameras> field_reciprocal_{};

    // line terms
    int line_ = -1;
    int next_x_ = 0;
    uint32_t line_seconds_ = 0;
    int64_t line_pitch_ = 0;
    Counters counters_;
};

}  // namespace svm::geometry
