#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vsvm_core.h"
#include "verilated.h"
#ifdef TB_REFILL_HOLD
#include "Vsvm_core___024root.h"
#include "Vsvm_core_svm_core.h"
#endif

#include "bits.h"
#include "camera_port.h"
#include "clocks.h"
#include "sdram_device.h"
#include "spi_master.h"
#include "twi_slave.h"
#include "video_sink.h"

namespace {

struct Event {
    double at_us = 0;
    std::string kind;
    int target = 0;
    double length_us = 0;
    std::string registers;
    std::string phase;
    std::vector<std::string> words;
};

// scenario file: one "key value..." a line, '#' starts a comment
struct Scenario {
    std::string name;
    bool full = false;
    std::string registers;
    std::string scene;
    int frames = 3;
    int ppm[4] = {0, 0, 0, 0};
    bool falling_edge[4] = {false, false, false, false};
    std::vector<Event> events;
    double channel_budget = 0;
    bool no_underrun = false;
    bool pdb = false;
    std::vector<std::pair<int, uint8_t>> twi_devices;
    std::vector<std::array<int, 3>> twi_registers;
};

bool hex_byte(const std::string& word)
{
    return !word.empty() && word.size() <= 2 && word.find_first_not_of("0123456789abcdefABCDEF") == std::string::npos;
}

// a two-wire cut: the reset source, the device state that places it, the device, the transfer that the reset
// cuts (w REGISTER DATA or r REGISTER) and the write that follows (w REGISTER DATA)
bool twi_cut_words(const std::vector<std::string>& words, double pulse_ns)
{
    if (words.size() != 8 && words.size() != 9)
        return false;
    bool read = words[3] == "r";
    size_t second = read ? 5 : 6;
    if ((words[3] != "w" && !read) || words.size() != second + 3 || words[second] != "w")
        return false;
    for (size_t index = 2; index < words.size(); index++)
        if (index != 3 && index != second && !hex_byte(words[index]))
            return false;
    bool pulse = words[0] == "reset_n" || words[0] == "pll_lock";
    if (!(pulse ? pulse_ns > 0 : words[0] == "ctrl_bit" && pulse_ns == 0))
        return false;
    if (words[1] == "read_low")
        return read;
    return words[1] == "device_ack" || (words[1] == "register_ack" && !read);
}

// $SCENES and $SCENES_FULL name the folders the scene renderer wrote
std::string expand(const std::string& value)
{
    if (value.empty() || value[0] != '$')
        return value;
    size_t end = value.find('/');
    std::string name = value.substr(1, end == std::string::npos ? std::string::npos : end - 1);
    const char* setting = std::getenv(name.c_str());
    if (!setting) {
        std::fprintf(stderr, "%s is not set\n", name.c_str());
        std::exit(2);
    }
    return std::string(setting) + (end == std::string::npos ? "" : value.substr(end));
}

Scenario load(const std::string& path)
{
    Scenario scenario;
    std::ifstream file(path);
    if (!file) {
        std::fprintf(stderr, "cannot read %s\n", path.c_str());
        std::exit(2);
    }
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        line = line.substr(0, line.find('#'));
        std::istringstream fields(line);
        std::string key;
        if (!(fields >> key))
            continue;
        bool ok = true;
        if (key == "name")
            ok = bool(fields >> scenario.name);
        else if (key == "config") {
            std::string value;
            ok = bool(fields >> value) && (value == "short" || value == "full");
            scenario.full = value == "full";
        } else if (key == "registers")
            ok = bool(fields >> scenario.registers);
        else if (key == "scene")
            ok = bool(fields >> scenario.scene);
        else if (key == "frames")
            ok = bool(fields >> scenario.frames);
        else if (key == "ppm") {
            int camera, value;
            ok = bool(fields >> camera >> value) && camera >= 0 && camera < 4;
            if (ok)
                scenario.ppm[camera] = value;
        } else if (key == "falling_edge") {
            int camera;
            ok = bool(fields >> camera) && camera >= 0 && camera < 4;
            if (ok)
                scenario.falling_edge[camera] = true;
        } else if (key == "channel_budget") {
            ok = bool(fields >> scenario.channel_budget) && scenario.channel_budget > 0;
        } else if (key == "no_underrun") {
            scenario.no_underrun = true;
        } else if (key == "pdb") {
            scenario.pdb = true;
        } else if (key == "twi_device") {
            int master;
            std::string device;
            ok = bool(fields >> master >> device) && master >= 0 && master < 6 && hex_byte(device);
            if (ok)
                scenario.twi_devices.push_back({master, uint8_t(std::stoul(device, nullptr, 16))});
        } else if (key == "twi_register") {
            int master;
            std::string address, value;
            ok = bool(fields >> master >> address >> value) && master >= 0 && master < 6 && hex_byte(address) &&
                 hex_byte(value);
            if (ok)
                scenario.twi_registers.push_back(
                    {master, int(std::stoul(address, nullptr, 16)), int(std::stoul(value, nullptr, 16))});

        } else if (key == "event") {
            Event event;
            ok = bool(fields >> event.at_us >> event.kind >> event.target >> event.length_us);
            if (event.kind == "link_drop" || event.kind == "link_relink")
                fields >> event.phase;
            else if (event.kind == "spi_frame" || event.kind == "register_check" || event.kind == "twi_cut")
                for (std::string word; fields >> word;)
                    event.words.push_back(word);
            else
                fields >> event.registers;
            // a board reset gives the RESET_N pulse in clk_mem cycles as its target, and its length is the
            // time from the first VSYNC of view 0 after the event to the pulse
            if (event.kind == "board_reset")
                ok = ok && event.target > 0;
            auto hex = [](const std::string& word) {
                return !word.empty() && word.size() <= 8 && word.find_first_not_of("0123456789abcdefABCDEF") ==
                                                                std::string::npos;
            };
            // a raw frame gives its SCK period in ns as its target and the RESET_N pulse in clk_mem cycles as
            // its length, and the pulse falls where the word reset_n stands among the hex digits
            if (event.kind == "spi_frame") {
                long markers = std::count(event.words.begin(), event.words.end(), "reset_n");
                ok = ok && event.target >= 100 && !event.words.empty() && markers == (event.length_us > 0 ? 1 : 0);
                for (auto& word : event.words)
                    ok = ok && (word == "reset_n" || hex(word));
            }
            // words from an address, read in one frame, each compared with one value
            if (event.kind == "register_check")
                ok = ok && event.target > 0 && event.words.size() == 2 && hex(event.words[0]) && hex(event.words[1]);
            // the length is the RESET_N or lock pulse in ns, 0 for a DOMAIN_RESET.ctrl write
            if (event.kind == "twi_cut")
                ok = ok && event.target >= 0 && event.target < 6 && twi_cut_words(event.words, event.length_us);
            scenario.events.push_back(event);
        } else
            ok = false;
        if (!ok) {
            std::fprintf(stderr, "%s:%d: cannot parse \"%s\"\n", path.c_str(), number, line.c_str());
            std::exit(2);
        }
    }
    scenario.registers = expand(scenario.registers);
    scenario.scene = expand(scenario.scene);
    for (Event& event : scenario.events)
        event.registers = event.registers.empty() ? scenario.registers : expand(event.registers);
    if (scenario.registers.empty() || scenario.scene.empty()) {
        std::fprintf(stderr, "%s: registers and scene are required\n", path.c_str());
        std::exit(2);
    }
    return scenario;
}

std::vector<uint8_t> read_file(const std::string& path)
{
    std::ifstream file(path, std::ios::binary);
    return std::vector<uint8_t>((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
}

bool write_file(const std::string& path, const std::vector<uint8_t>& bytes)
{
    std::ofstream file(path, std::ios::binary);
    file.write(reinterpret_cast<const char*>(bytes.data()), std::streamsize(bytes.size()));
    return bool(file);
}

// every camera frame differs from its neighbours over the whole picture, and row 0 carries its number
struct SceneSource {
    std::vector<uint8_t> base[4];
    unsigned width = 0;

    uint8_t byte(unsigned camera, uint64_t frame, unsigned row, unsigned index) const
    {
        uint8_t value = base[camera][(size_t(row) * width * 2) + index];
        if (index % 2 == 0) {
            if (row == 0 && index < 64)
                return ((frame >> (index / 2)) & 1u) ? 0xEB : 0x10;
            return uint8_t(value ^ ((mix32(uint32_t(frame)) & 0x0F) << 1));
        }
        return value;
    }

    std::vector<uint8_t> frame_bytes(unsigned camera, uint64_t frame, unsigned height) const
    {
        std::vector<uint8_t> bytes(size_t(width) * height * 2);
        for (unsigned row = 0; row < height; row++)
            for (unsigned index = 0; index < width * 2; index++)
                bytes[size_t(row) * width * 2 + index] = byte(camera, frame, row, index);
        return bytes;
    }
};


// an empty register path stands for the reset values
struct Commit {
    size_t sequence = 0;
    uint64_t done_ps = 0;
    std::string registers;
};

// times are taken when the write has left the bus
struct DomainReset {
    int bit = 0;
    size_t set_sequence = 0;
    size_t clear_sequence = 0;
    uint64_t set_ps = 0;
    uint64_t clear_ps = 0;
};

// RESET_N low with both PLLs locked, a set time after a VSYNC of view 0, and the host's set-up after it
// The lock of PLL A resets clk_ctrl and clk_mem as RESET_N does, but not the pixel and camera domains, so the
// rasters run on through it.
struct BoardReset {
    uint64_t after_ps = 0, delay_ps = 0, due_ps = 0;
    uint64_t length_ps = 0;
    bool in_frame = false;
    bool lock = false, placed = false;
    uint64_t start_ps = 0, end_ps = 0;
    bool sinks_restarted = false;
    bool set_up = false;
    size_t config_sequence = 0, commit_index = 0;
    uint64_t config_ps = 0;
};

// a two-wire transfer cut by a clk_ctrl reset that a state of the device places, then a write from the host
struct TwiCut {
    unsigned master;
    std::string source, phase;
    uint64_t pulse_ps;
    uint8_t device;
    bool read;
    uint8_t first_register, first_data, second_register, second_data;
    std::map<uint8_t, uint8_t> before;
    size_t first_sequence = 0, second_sequence = 0, poll_sequence = 0;
    uint64_t trigger_ps = 0, reset_ps = 0, reset_end_ps = 0;
    std::string phase_at_reset;
    int bit_at_reset = 0;
    bool pulling_at_reset = false, scl_high_at_reset = false;
    uint64_t second_done_ps = 0, next_poll_ps = 0, idle_ps = 0;
    uint32_t status = 0;
    int polls = 0;

    uint64_t deadline(uint64_t end_ps) const
    {
        constexpr uint64_t ms = 1000000000;
        return second_done_ps ? second_done_ps + 2 * ms : reset_end_ps ? reset_end_ps + 2 * ms
               : trigger_ps   ? trigger_ps + ms / 10 : end_ps;
    }
};

// the fill of a two-wire device's registers, a different value at every address
uint8_t twi_fill(unsigned address) { return uint8_t(0x5A ^ (address * 0x1D)); }

const char* twi_phase_name(const std::string& phase)
{
    if (phase == "device_ack")
        return "acknowledge of the device address";
    if (phase == "register_ack")
        return "acknowledge of the register address";
    if (phase == "data_ack")
        return "acknowledge of the data";
    if (phase == "read_ack")
        return "acknowledge of the device address for the read";
    if (phase == "read_bit" || phase == "read_low")
        return "read byte";
    if (phase == "device" || phase == "register" || phase == "data")
        return phase == "device" ? "device address" : phase == "register" ? "register address" : "data byte";
    return "idle state";
}

struct SetChange {
    uint64_t at_ps;
    std::string registers;
    bool uncertain;
};

// refill requests held in svm_core, memory behind the raster
struct RefillHold {
    uint64_t start_ps;
    uint64_t end_ps;
};

// only the RTL build has the hold; a netlist build cannot run such a scenario
bool set_refill_hold(Vsvm_core& top, bool on)
{
#ifdef TB_REFILL_HOLD
    top.rootp->svm_core->refill_hold_request = on;
    return true;
#else
    (void)top;
    (void)on;
    return false;
#endif
}

// reset levels and port handshakes inside svm_core, from the probes of the RTL build
struct Probes {
    bool present = false;
    unsigned resets = 0, refill_valid = 0, refill_ready = 0, pixel_valid = 0, capture_write = 0;
};

Probes read_probes(Vsvm_core& top)
{
    Probes probes;
#ifdef TB_REFILL_HOLD
    const auto& core = *top.rootp->svm_core;
    probes.present = true;
    probes.resets = core.probe_resets;
    probes.refill_valid = core.probe_refill_valid;
    probes.refill_ready = core.probe_refill_ready;
    probes.pixel_valid = core.probe_pixel_valid;
    probes.capture_write = core.probe_capture_write;
#else
    (void)top;
#endif
    return probes;
}

// bits of the probed reset word
constexpr unsigned RESET_CTRL = 0, RESET_MEM = 1, RESET_PIX0 = 2, RESET_PIX1 = 3, RESET_CAM0 = 4;

// one reset of one domain as the probe saw it
struct ResetSpan {
    unsigned bit;
    uint64_t rise_ps;
    uint64_t fall_ps = UINT64_MAX;
};

// a register read whose value the runner knows in advance
struct ReadExpect {
    size_t sequence;
    uint16_t address;
    uint32_t mask, value;
    std::string what;
    bool done = false;
    size_t word = 0;
};

// the gray and recovery bounds hold for link losses, not for a board reset, after which the host sets up again
struct LinkOutage {
    unsigned camera;
    uint64_t down_ps;
    uint64_t relink_ps = UINT64_MAX;
    std::string phase;
    bool bounded = true;
};

// a link change that waits for a point of the camera's own frame: a line gap, the middle of an active
// line, just after the VSYNC pulse, just before the next VSYNC or the middle of the frame
struct PhaseAction {
    unsigned camera;
    bool up;
    uint64_t earliest_ps;
    double length_us;
    std::string phase;
    uint64_t last_offset = UINT64_MAX;
};

bool phase_target(const CameraFormat& format, uint64_t frame_clocks, const std::string& phase, uint64_t offset,
                  uint64_t last)
{
    auto crossed = [&](uint64_t target) { return last != UINT64_MAX && last < target && offset >= target; };
    unsigned line = unsigned(offset / format.line_clocks), column = unsigned(offset % format.line_clocks);
    bool active = line >= format.first_active_line && line < format.first_active_line + format.height;
    if (phase == "gap")
        return active && column == format.hsync_start + 2 * format.width + 2;
    if (phase == "midline")
        return active && column == format.hsync_start + format.width;
    if (phase == "after_vsync")
        return crossed(uint64_t(format.vsync_lines) * format.line_clocks + 144);
    if (phase == "before_vsync")
        return crossed(frame_clocks - 144);
    if (phase == "mid_frame")
        return crossed(frame_clocks / 2);
    return false;
}

// cameras that an output frame shows, by the reference rule that its comparison with the model checked
struct ShownMask {
    uint64_t boundary_ps;
    unsigned dropped;
    bool uncertain;
};

// FRAME_COUNT to the last camera counter, read in one frame
constexpr uint16_t COUNTER_FIRST = 0x008;
constexpr size_t COUNTER_WORDS = 40;

struct CounterRead {
    size_t sequence;
    uint64_t queued_ps;
    uint64_t done_ps = 0;
    std::vector<uint32_t> words;

    uint32_t at(uint16_t address) const { return words[address - COUNTER_FIRST]; }
};

struct ViewCounts {
    uint32_t underrun, substituted, late_skipped, capped, late_discarded, gray;
};

ViewCounts view_counts(const CounterRead& read, int view)
{
    uint16_t base = uint16_t(0x010 + 8 * view);
    return {read.at(base), read.at(base + 1), read.at(base + 2), read.at(base + 3), read.at(base + 4),
            read.at(base + 5)};
}

ViewCounts difference(const ViewCounts& later, const ViewCounts& earlier)
{
    return {later.underrun - earlier.underrun,         later.substituted - earlier.substituted,
            later.late_skipped - earlier.late_skipped, later.capped - earlier.capped,
            later.late_discarded - earlier.late_discarded, later.gray - earlier.gray};
}

// words on each channel's data pins, marked at every VSYNC of view 0
struct LoadMark {
    uint64_t at_ps;
    uint64_t cycle;
    uint64_t words[2];
    uint64_t peak[2];
    uint64_t burst[2];
};

std::map<std::string, uint64_t> read_counters(const std::string& path)
{
    std::map<std::string, uint64_t> values;
    std::ifstream file(path);
    std::string line;
    while (std::getline(file, line)) {
        size_t equals = line.find('=');
        if (equals != std::string::npos)
            values[line.substr(0, equals)] = std::stoull(line.substr(equals + 1));
    }
    return values;
}

uint32_t register_value(const std::string& path, uint16_t wanted, uint32_t otherwise)
{
    std::ifstream file(path);
    std::string line;
    while (std::getline(file, line)) {
        std::istringstream fields(line.substr(0, line.find('#')));
        std::string address, data;
        if (fields >> address >> data && std::stoul(address, nullptr, 16) == wanted)
            otherwise = uint32_t(std::stoul(data, nullptr, 16));
    }
    return otherwise;
}

bool is_substitute(uint32_t color, int x, uint8_t luma, uint8_t chroma)
{
    return luma == (color >> 16) && chroma == ((x % 2 == 0 ? color >> 8 : color) & 0xFF);
}

constexpr uint64_t US = 1000000;
constexpr uint32_t RESET_SUBSTITUTE = 0x108080;

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 4) {
        std::fprintf(stderr, "usage: svm_runner SCENARIO MODEL_PROGRAM RUN_DIRECTORY\n");
        return 2;
    }
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    Scenario scenario = load(argv[1]);
    std::string model = argv[2];
    std::string directory = argv[3];
    Checker check("top " + scenario.name);

    // the check list's self-test breaks the frame comparison of a real scenario through this switch
    bool plant_compare = false, plant_twi = false;
    if (const char* plant = std::getenv("SVM_RUNNER_PLANT"); plant && *plant) {
        if (std::string(plant) != "compare" && std::string(plant) != "twi_register") {
            std::fprintf(stderr, "SVM_RUNNER_PLANT=%s is not a plant of the runner (compare, twi_register)\n",
                         plant);
            return 2;
        }
        plant_compare = std::string(plant) == "compare";
        plant_twi = !plant_compare;
        if (plant_compare)
            std::printf("SVM_RUNNER_PLANT=compare: one expected pixel of the first compared frame will be altered\n");
        else
            std::printf("SVM_RUNNER_PLANT=twi_register: the expected value of the second write of the first two-wire "
                        "cut will be altered\n");
    }

    CameraFormat format;
    if (scenario.full) {
        // 833 lines of 40 us leave 960 byte clocks short of the 2,400,000 of a nominal frame
        format = {1280, 800, 2880, 833, 1, 8, 160, 960};
    }
    Raster raster0 = scenario.full ? Raster{2000, 1920, 8, 32, 1125, 45, 4, 5} : Raster{240, 192, 8, 16, 120, 12, 2, 2};
    Raster raster1 = scenario.full ? Raster{1500, 1280, 48, 32, 750, 30, 3, 5} : Raster{160, 128, 8, 8, 90, 18, 2, 2};

    // camera frames from the scene renderer's files camera0.yuv .. camera3.yuv
    SceneSource scene;
    scene.width = format.width;
    for (int camera = 0; camera < 4; camera++) {
        std::string path = scenario.scene + "/camera" + std::to_string(camera) + ".yuv";
        scene.base[camera] = read_file(path);
        if (!check.expect(scene.base[camera].size() == size_t(format.width) * format.height * 2,
                          "camera file %s has %zu bytes", path.c_str(), scene.base[camera].size()))
            return check.finish();
    }

    // an RTL assertion ends the run with a failure of its own rather than an abort
    auto context = std::make_unique<VerilatedContext>();
    context->fatalOnError(false);
    context->commandArgs(argc, argv);
    auto core = std::make_unique<Vsvm_core>(context.get());
    Vsvm_core& top = *core;

    Clock clk_mem("clk_mem", 125000000), clk_ctrl("clk_ctrl", 50000000), clk_pix0("clk_pix0", 67500000),
        clk_pix1("clk_pix1", 33750000);
    Scheduler scheduler;
    scheduler.add(clk_mem);
    scheduler.add(clk_ctrl);
    scheduler.add(clk_pix0);
    scheduler.add(clk_pix1);
    Random random(7);
    std::unique_ptr<Clock> camera_clocks[4];
    std::unique_ptr<CameraPort> cameras[4];
    for (unsigned camera = 0; camera < 4; camera++) {
        camera_clocks[camera] =
            std::make_unique<Clock>("cam_pclk", camera_frequency(scenario.ppm[camera]), 1000 + random.below(13000));
        scheduler.add(*camera_clocks[camera]);
        auto content = [&scene](unsigned c, uint64_t f, unsigned r, unsigned b) { return scene.byte(c, f, r, b); };
        cameras[camera] = std::make_unique<CameraPort>(camera, format, content,
                                                       random.below(unsigned(format.line_clocks * format.frame_lines + format.tail_clocks)),
                                                       11 + camera);
        cameras[camera]->falling_edge = scenario.falling_edge[camera];
    }

    SdramTiming timing;
    timing.init_cycles = scenario.full ? 25000 : 2000;
    timing.read_latency = 4;
    SdramDevice sdram_a("sdram a", timing), sdram_b("sdram b", timing);
    SdramDevice* sdram[2] = {&sdram_a, &sdram_b};
    uint64_t dq_in = 0;

    // the host adds each camera's port settings to the enable that the register set writes into CAM_CONFIG
    auto host_fields = [&scenario](uint16_t address, uint32_t word) {
        if (address >= 0x060 && address < 0x064 && scenario.falling_edge[address - 0x060])
            word |= 1u;
        return word;
    };

    SpiMaster spi;
    std::vector<Commit> commits;
    std::vector<DomainReset> resets;
    std::string shadow = scenario.registers;
    std::string camera_settings = scenario.registers;
    std::vector<ReadExpect> expects;

    // the host powers every link through LINK_CONTROL.pdb before it loads a set
    if (scenario.pdb)
        for (uint16_t link = 0; link < 6; link++)
            spi.write(uint16_t(0x042 + 4 * link), {1});
    if (!check.expect(spi.load_register_set(scenario.registers, 0x001, host_fields), "cannot load %s",
                      scenario.registers.c_str()))
        return check.finish();
    commits.push_back({spi.queued, 0, shadow});
    unsigned held = 0;
    uint64_t bus_quiet_until = 0;

    std::vector<TwiSlave> twi;
    for (int index = 0; index < 6; index++)
        twi.emplace_back(uint8_t(0x40 + index));
    struct TwiExpect {
        unsigned master;
        uint8_t register_address, data;
        bool write;
    };
    std::vector<TwiExpect> twi_expects;
    std::vector<TwiCut> twi_cuts;

    // register devices of the scenario, every register filled before the run
    for (auto& [master, device] : scenario.twi_devices) {
        twi[size_t(master)].address = device;
        for (unsigned address = 0; address < 256; address++)
            twi[size_t(master)].registers[uint8_t(address)] = twi_fill(address);
        std::printf("two-wire device %02x on master %d, register r filled with 0x5a ^ (r * 0x1d)\n", device, master);
    }
    for (auto& setting : scenario.twi_registers)
        twi[size_t(setting[0])].registers[uint8_t(setting[1])] = uint8_t(setting[2]);

    // links powered and locked as the scenario and the PDB pins say
    bool link_wanted[4] = {true, true, true, true};
    bool pdb_seen[6] = {false, false, false, false, false, false};

    // probes: reset spans, port checks made in reset, the first clk_ctrl cycle after a reset
    Probes probes = read_probes(top);
    std::vector<ResetSpan> spans;
    unsigned resets_seen = 0;
    long cycles_checked_in_reset[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    bool ctrl_reset_previous = false;
    size_t first_cycle_sequence = 0;
    uint64_t first_refill_after_reset_ps = 0;
    std::vector<std::pair<unsigned, uint64_t>> capture_after_release;
    std::map<std::string, long> port_faults;
    unsigned awaiting_pixel = 0;

    VideoSink sink0("view 0", raster0), sink1("view 1", raster1);
    VideoSink* sinks[2] = {&sink0, &sink1};

    // a board reset restarts both rasters at a frame start within a few cycles, sooner than the sinks
    // can see a stop, so each sink starts afresh with its frames, failures and one stop more
    std::vector<BoardReset> board_resets;
    int stops_before_board[2] = {0, 0};
    auto restart_sink = [](VideoSink& sink, int stops) {
        VideoSink fresh(sink.name, sink.raster);
        fresh.frames = std::move(sink.frames);
        fresh.frame_start_ps = std::move(sink.frame_start_ps);
        fresh.vsync_ps = std::move(sink.vsync_ps);
        fresh.blank_cycles = sink.blank_cycles;
        fresh.check = sink.check;
        fresh.stops = stops;
        sink = std::move(fresh);
    };
    auto board_reset_near = [&board_resets](uint64_t time) {
        for (auto& board : board_resets)
            if (board.start_ps && board.start_ps <= time && (!board.end_ps || time < board.end_ps + US))
                return true;
        return false;
    };

    // after a board reset the host powers the links, enables capture and loads the whole set again
    auto set_up_again = [&](BoardReset& board) {
        board.set_up = true;
        for (uint16_t link = 0; scenario.pdb && link < 6; link++)
            spi.write(uint16_t(0x042 + 4 * link), {1});
        std::vector<uint32_t> config;
        for (uint16_t camera = 0; camera < 4; camera++)
            config.push_back(host_fields(uint16_t(0x060 + camera),
                                         register_value(camera_settings, uint16_t(0x060 + camera), 0)));
        board.config_sequence = spi.write(0x060, config);
        spi.load_register_set(camera_settings, 0x001, host_fields);
        shadow = camera_settings;
        board.commit_index = commits.size();
        commits.push_back({spi.queued, 0, shadow});
    };
    size_t first_cycle_board = SIZE_MAX;

    // reset and power-up
    top.reset_n = 0;
    top.pll_mem_locked = 0;
    top.pll_pixel_locked = 0;
    top.cam_lock = 0xF;
    top.ser_lock = 0x3;
    top.spi_cs_n = 1;
    uint64_t release_ps = 1000000;
    uint64_t output_period_ps = uint64_t(raster0.h_total) * raster0.v_total * 1000000000000ull / 67500000;
    uint64_t end_ps = release_ps + uint64_t(scenario.frames + 2) * output_period_ps;
    size_t next_event = 0;
    std::vector<LinkOutage> outages;
    std::vector<PhaseAction> pending_phases;
    std::vector<RefillHold> holds;

    // counters are read at every VSYNC of view 0 in full-size runs and once after the end in all runs,
    // and the bus is left alone otherwise so that short scenarios keep their event timing
    std::vector<CounterRead> counter_reads;
    bool final_read_queued = false;
    uint64_t give_up_ps = end_ps + 5000 * US;

    // channel load over a sliding stripe period, four active lines at the fast drift limit, and refill words up to
    // the writer priority point half way through it
    uint64_t window = uint64_t(8.0 * format.width * 125e6 / (72e6 * 1.0001));
    uint64_t half = window / 2;
    std::vector<uint64_t> history[2] = {std::vector<uint64_t>(window), std::vector<uint64_t>(window)};
    std::vector<uint64_t> read_history[2] = {std::vector<uint64_t>(half), std::vector<uint64_t>(half)};
    uint64_t memory_cycles = 0, interval_peak[2] = {0, 0}, interval_burst[2] = {0, 0};
    std::vector<LoadMark> marks;
    auto channel_words = [&sdram](int channel) {
        return uint64_t(sdram[channel]->reads + sdram[channel]->writes) * uint64_t(sdram[channel]->timing.burst);
    };
    auto read_words = [&sdram](int channel) {
        return uint64_t(sdram[channel]->reads) * uint64_t(sdram[channel]->timing.burst);
    };

    // only windows that start at or after the first active pixel of view 0 in a frame count, and a window counts
    // once a later active pixel of the same frame shows that it ended inside the active lines
    uint64_t active_from = UINT64_MAX, pending_peak[2] = {0, 0}, pending_burst[2] = {0, 0};

    auto wall_start = std::chrono::steady_clock::now();
    auto wall_seconds = [&wall_start]() {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    };
    uint64_t progress_ps = 10000 * US;

    while (true) {
        if (scheduler.now_ps >= end_ps && !final_read_queued) {
            counter_reads.push_back({spi.read(COUNTER_FIRST, COUNTER_WORDS), scheduler.now_ps});
            final_read_queued = true;
        }
        bool twi_open = false;
        for (auto& cut : twi_cuts)
            twi_open |= !cut.idle_ps && scheduler.now_ps < cut.deadline(end_ps);
        if (scheduler.now_ps >= end_ps && counter_reads.back().done_ps && !twi_open)
            break;
        if (scheduler.now_ps >= give_up_ps) {
            check.fail("counter read did not finish %.0f us after the end", double(give_up_ps - end_ps) / US);
            break;
        }
        if (scenario.full && scheduler.now_ps >= progress_ps) {
            std::printf("%.0f ms simulated in %.0f s\n", double(progress_ps) / 1e9, wall_seconds());
            std::fflush(stdout);
            progress_ps += 10000 * US;
        }

        auto edged = scheduler.advance();
        uint64_t now = scheduler.now_ps;
        Probes before = read_probes(top);
        if (now >= release_ps) {
            top.reset_n = 1;
            top.pll_mem_locked = 1;
            top.pll_pixel_locked = 1;
        }

        // board reset: RESET_N low once the bus is idle, so that no frame is cut, or at the marked bit of a raw
        // frame, and high again after its length
        for (auto& board : board_resets) {
            if (!board.due_ps && !board.in_frame)
                for (uint64_t vsync : sink0.vsync_ps)
                    if (vsync >= board.after_ps) {
                        board.due_ps = vsync + board.delay_ps;
                        break;
                    }
            if (!board.start_ps && board.due_ps && now >= board.due_ps && (spi.idle() || board.in_frame)) {
                board.start_ps = now;
                for (auto* device : sdram)
                    device->expect_controller_reset();
                held = 0;
                for (int view = 0; view < 2 && !board.lock; view++) {
                    stops_before_board[view] = sinks[view]->stops;
                    sinks[view]->stop_allowed = true;
                }
                if (board.placed) {
                    bus_quiet_until = now + board.length_ps + 10 * US;
                    std::printf("%s low for %.0f ns from %.3f us, placed in a two-wire transfer\n",
                                board.lock ? "lock of PLL A" : "RESET_N", double(board.length_ps) / 1000.0,
                                double(now) / 1e6);
                } else if (board.in_frame) {
                    std::printf("RESET_N low for %.0f clk_mem cycles (%.0f ns) from %.3f us, inside an SPI frame "
                                "that goes on\n", double(board.length_ps) / 8000.0, double(board.length_ps) / 1000.0,
                                double(now) / 1e6);
                } else {
                    bus_quiet_until = now + board.length_ps + 10 * US;
                    std::printf("RESET_N low for %.0f clk_mem cycles (%.0f ns) from %.3f us, %.3f us after a VSYNC "
                                "of view 0\n", double(board.length_ps) / 8000.0, double(board.length_ps) / 1000.0,
                                double(now) / 1e6, double(now - board.due_ps + board.delay_ps) / 1e6);
                }
            }
            if (board.start_ps && !board.end_ps) {
                if (now >= board.start_ps + board.length_ps)
                    board.end_ps = now;
                else if (board.lock)
                    top.pll_mem_locked = 0;
                else
                    top.reset_n = 0;
            }
            if (board.end_ps && !board.sinks_restarted && now >= board.end_ps + 150 * US / 1000) {
                for (int view = 0; view < 2 && !board.lock; view++)
                    restart_sink(*sinks[view], stops_before_board[view] + 1);
                board.sinks_restarted = true;
            }
            // without probes there is no first-cycle access, and the set-up waits for the shadow sweep
            if (!probes.present && board.end_ps && !board.set_up && now >= board.end_ps + 10 * US)
                set_up_again(board);
        }

        // link changes waiting for a point of the camera frame
        for (size_t index = 0; index < pending_phases.size();) {
            PhaseAction& action = pending_phases[index];
            CameraPort& port = *cameras[action.camera];
            uint64_t offset = port.byte_count % port.frame_clocks();
            bool due = now >= action.earliest_ps &&
                       phase_target(port.format, port.frame_clocks(), action.phase, offset, action.last_offset);
            action.last_offset = now >= action.earliest_ps ? offset : UINT64_MAX;
            if (!due) {
                index++;
                continue;
            }
            if (action.up) {
                link_wanted[action.camera] = true;
                for (auto& outage : outages)
                    if (outage.camera == action.camera && outage.relink_ps == UINT64_MAX)
                        outage.relink_ps = now;
            } else {
                link_wanted[action.camera] = false;
                outages.push_back({action.camera, now, UINT64_MAX, action.phase});
                scenario.events.push_back({double(now) / 1e6 + action.length_us, "link_up", int(action.camera), 0, "",
                                           ""});
                std::stable_sort(scenario.events.begin() + long(next_event), scenario.events.end(),
                                 [](const Event& a, const Event& b) { return a.at_us < b.at_us; });
            }
            std::printf("camera %u: link %s at %.3f us (%s)\n", action.camera, action.up ? "back" : "lost",
                        double(now) / 1e6, action.phase.c_str());
            pending_phases.erase(pending_phases.begin() + long(index));
        }

        // scenario events on the time line
        while (now < end_ps && next_event < scenario.events.size() &&
               now >= uint64_t(scenario.events[next_event].at_us * 1e6)) {
            Event event = scenario.events[next_event++];
            auto expect_read = [&](uint16_t address, uint32_t mask, uint32_t value, std::string what) {
                expects.push_back({spi.read(address, 1), address, mask, value, std::move(what)});
            };
            if (event.kind == "link_drop" && !event.phase.empty()) {
                pending_phases.push_back({unsigned(event.target), false, now, event.length_us, event.phase});
            } else if (event.kind == "link_drop") {
                link_wanted[event.target] = false;
                outages.push_back({unsigned(event.target), now});
                scenario.events.push_back({event.at_us + event.length_us, "link_up", event.target, 0, "", ""});
            } else if (event.kind == "link_relink") {
                link_wanted[event.target] = false;
                outages.push_back({unsigned(event.target), now, UINT64_MAX, event.phase});
                pending_phases.push_back({unsigned(event.target), true, now + uint64_t(event.length_us * 1e6), 0,
                                          event.phase});
            } else if (event.kind == "lock_drop") {
                // LOCK falls while the pixel clock and data run on, the monitor alone must see it
                cameras[event.target]->lock_lost = true;
                outages.push_back({unsigned(event.target), now});
                scenario.events.push_back({event.at_us + event.length_us, "lock_up", event.target, 0, ""});
                scenario.events.push_back({event.at_us + event.length_us / 2, "lock_status", event.target, 0, ""});
            } else if (event.kind == "lock_up") {
                cameras[event.target]->lock_lost = false;
                for (auto& outage : outages)
                    if (outage.camera == unsigned(event.target) && outage.relink_ps == UINT64_MAX)
                        outage.relink_ps = now;
            } else if (event.kind == "lock_status") {
                unsigned camera = unsigned(event.target);
                expect_read(uint16_t(0x042 + 4 * camera), 0x101, scenario.pdb ? 0x001u : 0x000u,
                            "LINK_CONTROL " + std::to_string(camera) + " while LOCK is low");
                expect_read(0x002, 0x10u << camera, 0, "STATUS.link_up of camera " + std::to_string(camera) +
                                                           " while LOCK is low");
            } else if (event.kind == "twi_write" || event.kind == "twi_read" || event.kind == "twi_absent") {
                unsigned master = unsigned(event.target);
                bool read = event.kind == "twi_read";
                uint8_t register_address = uint8_t((read ? 0x20 : 0x10) + master);
                uint8_t data = uint8_t(0xA0 + master);
                if (read)
                    twi[master].registers[register_address] = uint8_t(0x3C + master);
                if (event.kind == "twi_absent")
                    twi[master].present = false;
                else
                    twi_expects.push_back({master, register_address, data, !read});
                spi.write(uint16_t(0x040 + 4 * master), {0x80000000u | uint32_t(data) << 16 |
                                                         uint32_t(register_address) << 8 | (read ? 0x80u : 0u) |
                                                         (0x40u + master)});
                // busy clear, nack for the absent device, the read data otherwise
                uint32_t value = event.kind == "twi_absent" ? 0x200u : read ? uint32_t(0x3C + master) : 0u;
                scenario.events.push_back({event.at_us + event.length_us, "twi_status", event.target, 0,
                                           std::to_string(value)});
            } else if (event.kind == "twi_cut") {
                auto byte = [&event](size_t index) { return uint8_t(std::stoul(event.words[index], nullptr, 16)); };
                TwiCut cut;
                cut.master = unsigned(event.target);
                cut.source = event.words[0];
                cut.phase = event.words[1];
                cut.pulse_ps = uint64_t(event.length_us * 1000);
                cut.device = byte(2);
                cut.read = event.words[3] == "r";
                cut.first_register = byte(4);
                cut.first_data = cut.read ? 0 : byte(5);
                cut.second_register = byte(cut.read ? 6 : 7);
                cut.second_data = byte(cut.read ? 7 : 8);
                TwiSlave& device = twi[cut.master];
                cut.before = device.registers;
                check.expect(probes.present, "twi_cut needs the port probes of the RTL build");
                check.expect(device.address == cut.device && device.registers.size() == 256,
                             "two-wire master %u: no register device at %02x (twi_device)", cut.master, cut.device);
                check.expect(cut.second_register != cut.first_register &&
                                 cut.before[cut.second_register] != cut.second_data &&
                                 (cut.read || cut.before[cut.first_register] != cut.first_data),
                             "two-wire master %u: the writes would leave their registers as they are", cut.master);
                cut.first_sequence = spi.write(uint16_t(0x040 + 4 * cut.master),
                                               {0x80000000u | uint32_t(cut.first_data) << 16 |
                                                uint32_t(cut.first_register) << 8 | (cut.read ? 0x80u : 0u) |
                                                cut.device});
                if (cut.read)
                    std::printf("two-wire master %u: read of register %02x (holds %02x) queued at %.3f us\n",
                                cut.master, cut.first_register, cut.before[cut.first_register], double(now) / 1e6);
                else
                    std::printf("two-wire master %u: write of %02x to register %02x (holds %02x) queued at %.3f us\n",
                                cut.master, cut.first_data, cut.first_register, cut.before[cut.first_register],
                                double(now) / 1e6);
                twi_cuts.push_back(cut);
            } else if (event.kind == "twi_status") {
                unsigned master = unsigned(event.target);
                uint32_t value = uint32_t(std::stoul(event.registers));
                expect_read(uint16_t(0x041 + 4 * master), value & 0x200u ? 0x300u : 0x3FFu, value,
                            "TWI_STATUS " + std::to_string(master));
            } else if (event.kind == "commit_again") {
                // COMMIT alone, of the shadow already loaded
                spi.write(0x001, {1});
                commits.push_back({spi.queued, 0, shadow});
            } else if (event.kind == "commit_busy") {
                expect_read(0x002, 0x1, uint32_t(event.target), "STATUS.commit_busy " + std::to_string(event.target));
            } else if (event.kind == "refill_hold") {
                check.expect(set_refill_hold(top, true), "refill_hold needs the RTL build of svm_core");
                holds.push_back({now, now + uint64_t(event.length_us * 1e6)});
                scenario.events.push_back({event.at_us + event.length_us, "refill_release", 0, 0, ""});
            } else if (event.kind == "refill_release") {
                set_refill_hold(top, false);
            } else if (event.kind == "link_up") {
                link_wanted[event.target] = true;
                for (auto& outage : outages)
                    if (outage.camera == unsigned(event.target) && outage.relink_ps == UINT64_MAX)
                        outage.relink_ps = now;
            } else if (event.kind == "domain_reset") {
                DomainReset reset;
                reset.bit = event.target;
                if (event.target == 8) {
                    // the ctrl bit clears itself, the other DOMAIN_RESET bits and the shadow
                    reset.set_sequence = spi.write(0x006, {held | 0x100u});
                    held = 0;
                    shadow.clear();
                } else {
                    held |= 1u << event.target;
                    reset.set_sequence = spi.write(0x006, {held});
                    scenario.events.push_back({event.at_us + event.length_us, "domain_release", event.target, 0, ""});
                }
                if (event.target == 0)
                    for (auto* device : sdram)
                        device->expect_controller_reset();
                resets.push_back(reset);
            } else if (event.kind == "domain_release") {
                held &= ~(1u << event.target);
                size_t sequence = spi.write(0x006, {held});
                for (auto& reset : resets)
                    if (reset.bit == event.target && !reset.clear_sequence)
                        reset.clear_sequence = sequence;
            } else if (event.kind == "board_reset") {
                BoardReset board;
                board.after_ps = now;
                board.delay_ps = uint64_t(event.length_us * 1e6);
                board.length_ps = uint64_t(event.target) * 8000;
                board_resets.push_back(board);
            } else if (event.kind == "spi_frame") {
                std::vector<bool> bits;
                int mark = -1;
                for (auto& word : event.words) {
                    if (word == "reset_n") {
                        mark = int(bits.size());
                        continue;
                    }
                    for (char digit : word) {
                        unsigned value = unsigned(std::stoul(std::string(1, digit), nullptr, 16));
                        for (int bit = 3; bit >= 0; bit--)
                            bits.push_back((value >> bit) & 1u);
                    }
                }
                auto bits_value = [&bits](size_t from, size_t width) {
                    uint32_t value = 0;
                    for (size_t bit = from; bit < from + width && bit < bits.size(); bit++)
                        value = value << 1 | uint32_t(bits[bit]);
                    return value;
                };
                // half SCK periods in clk_ctrl cycles of 20 ns
                int half = std::max(1, int(std::lround(double(event.target) / 40.0)));
                size_t sequence = spi.raw_frame(bits, half, mark);
                std::printf("raw SPI frame of %zu bits queued at %.3f us, SCK period %d ns%s\n", bits.size(),
                            double(now) / 1e6, 40 * half, mark >= 0 ? ", RESET_N pulsed inside it" : "");
                if (mark >= 0) {
                    BoardReset board;
                    board.in_frame = true;
                    board.length_ps = uint64_t(event.length_us) * 8000;
                    board_resets.push_back(board);
                }
                // a frame that opens with a write of DOMAIN_RESET.ctrl resets clk_ctrl as that event would
                if (bits.size() >= 56 && bits_value(0, 8) == 0x02 && bits_value(8, 16) == 0x006 &&
                    (bits_value(24, 32) & 0x100u)) {
                    DomainReset reset;
                    reset.bit = 8;
                    reset.set_sequence = sequence;
                    held = 0;
                    shadow.clear();
                    resets.push_back(reset);
                }
            } else if (event.kind == "register_check") {
                uint16_t address = uint16_t(std::stoul(event.words[0], nullptr, 16));
                uint32_t value = uint32_t(std::stoul(event.words[1], nullptr, 16));
                size_t sequence = spi.read(address, size_t(event.target));
                for (size_t word = 0; word < size_t(event.target); word++) {
                    char what[64];
                    std::snprintf(what, sizeof what, "register check queued at %.0f us", event.at_us);
                    expects.push_back({sequence, uint16_t(address + word), 0xFFFFFFFFu, value, what, false, word});
                }
            } else if (event.kind == "commit") {
                spi.load_register_set(event.registers, 0x001, host_fields);
                shadow = event.registers;
                camera_settings = event.registers;
                commits.push_back({spi.queued, 0, shadow});
            }
            std::stable_sort(scenario.events.begin() + long(next_event), scenario.events.end(),
                             [](const Event& a, const Event& b) { return a.at_us < b.at_us; });
        }

        for (Clock* clock : edged) {
            bool rise = clock->level;
            if (clock == &clk_mem) {
                top.clk_mem = rise;
            } else if (clock == &clk_ctrl) {
                // the bus stays idle until the clk_ctrl domain is out of reset and its shadow sweep is done
                // a write whose CS_N falls at the first clk_ctrl edge after a clk_ctrl reset ends
                bool ctrl_reset = (before.resets >> RESET_CTRL) & 1u;
                bool first_cycle = rise && before.present && ctrl_reset_previous && !ctrl_reset && now > release_ps + 20 * US;
                if (rise && before.present)
                    ctrl_reset_previous = ctrl_reset;
                if (first_cycle) {
                    first_cycle_board = SIZE_MAX;
                    for (size_t index = 0; index < board_resets.size(); index++)
                        if (board_resets[index].end_ps && !board_resets[index].set_up)
                            first_cycle_board = index;
                    if (spi.in_raw_frame()) {
                        // the frame goes on through the reset, and a board reset's set-up follows the reads
                        // queued behind it
                        std::printf("clk_ctrl reset ended at %.3f us inside a raw SPI frame, which goes on\n",
                                    double(now) / 1e6);
                        if (first_cycle_board != SIZE_MAX)
                            set_up_again(board_resets[first_cycle_board]);
                        first_cycle_board = SIZE_MAX;
                    } else if (check.expect(spi.idle(), "the bus was busy when the clk_ctrl reset ended, no "
                                                        "first-cycle access was made")) {
                        first_cycle_sequence = spi.write(0x004, {0x5});
                        spi.skip_gap();
                        std::printf("clk_ctrl reset ended at %.3f us, IRQ_ENABLE written with CS_N falling at the "
                                    "first edge after it\n", double(now) / 1e6);
                    }
                }
                if (rise && now > release_ps + 20 * US) {
                    size_t finished = spi.finished;
                    if (now >= bus_quiet_until || first_cycle || (first_cycle_sequence && spi.finished + 1 ==
                                                                  first_cycle_sequence))
                        spi.step(top.spi_miso_oe ? top.spi_miso : true);
                    if (spi.marked) {
                        spi.marked = false;
                        for (auto& board : board_resets)
                            if (board.in_frame && !board.due_ps) {
                                board.due_ps = now;
                                break;
                            }
                    }
                    if (spi.finished != finished) {
                        for (auto& expect : expects)
                            if (expect.sequence == spi.finished) {
                                uint32_t value = spi.read_results.back().at(expect.word);
                                expect.done = true;
                                check.expect((value & expect.mask) == expect.value,
                                             "%s: register 0x%03x read %08x, expected %08x under mask %08x",
                                             expect.what.c_str(), expect.address, value, expect.value, expect.mask);
                            }
                        // what the reset left: the written word, the shadow swept, the capture and link settings
                        if (first_cycle_sequence && spi.finished == first_cycle_sequence &&
                            first_cycle_board != SIZE_MAX) {
                            // the board reset clears CAM_CONFIG and LINK_CONTROL, which the host then writes again
                            auto expect_read = [&](uint16_t address, uint32_t mask, uint32_t value, std::string what) {
                                expects.push_back({spi.read(address, 1), address, mask, value, std::move(what)});
                            };
                            expect_read(0x004, 0xF, 0x5, "IRQ_ENABLE written in the first cycle after the board reset");
                            expect_read(0x200, 0xFFFFFFFF, 0, "VIEW_MODE 0 after the board reset");
                            for (uint16_t camera = 0; camera < 4; camera++)
                                expect_read(uint16_t(0x060 + camera), 0xF, 0,
                                            "CAM_CONFIG " + std::to_string(camera) + " cleared by the board reset");
                            for (uint16_t link = 0; link < 6; link++)
                                expect_read(uint16_t(0x042 + 4 * link), 0x1, 0,
                                            "LINK_CONTROL.pdb " + std::to_string(link) + " cleared by the board reset");
                            set_up_again(board_resets[first_cycle_board]);
                            first_cycle_board = SIZE_MAX;
                        } else if (first_cycle_sequence && spi.finished == first_cycle_sequence) {
                            auto expect_read = [&](uint16_t address, uint32_t mask, uint32_t value, std::string what) {
                                expects.push_back({spi.read(address, 1), address, mask, value, std::move(what)});
                            };
                            expect_read(0x004, 0xF, 0x5, "IRQ_ENABLE written in the first cycle after the reset");
                            expect_read(0x200, 0xFFFFFFFF, 0, "VIEW_MODE 0 after the clk_ctrl reset swept the shadow");
                            for (uint16_t camera = 0; camera < 4; camera++)
                                expect_read(uint16_t(0x060 + camera), 0xF,
                                            host_fields(uint16_t(0x060 + camera),
                                                        register_value(camera_settings, uint16_t(0x060 + camera), 0)),
                                            "CAM_CONFIG " + std::to_string(camera) + " kept through the clk_ctrl reset");
                            for (uint16_t link = 0; scenario.pdb && link < 6; link++)
                                expect_read(uint16_t(0x042 + 4 * link), 0x1, 0x1,
                                            "LINK_CONTROL.pdb " + std::to_string(link) + " kept through the clk_ctrl reset");
                        }
                        for (auto& read : counter_reads)
                            if (read.sequence == spi.finished) {
                                read.done_ps = now;
                                read.words = spi.read_results.back();
                            }
                        for (auto& commit : commits)
                            if (commit.sequence == spi.finished)
                                commit.done_ps = now;
                        for (auto& board : board_resets)
                            if (board.config_sequence == spi.finished)
                                board.config_ps = now;
                        for (auto& reset : resets) {
                            if (reset.set_sequence == spi.finished) {
                                reset.set_ps = now;
                                if (reset.bit == 8)
                                    bus_quiet_until = now + 10 * US;
                            }
                            if (reset.clear_sequence == spi.finished)
                                reset.clear_ps = now;
                        }
                        for (auto& cut : twi_cuts) {
                            if (cut.second_sequence == spi.finished) {
                                cut.second_done_ps = now;
                                cut.next_poll_ps = now + 20 * US;
                            }
                            if (cut.poll_sequence && cut.poll_sequence == spi.finished) {
                                uint32_t status = spi.read_results.back().at(0);
                                cut.poll_sequence = 0;
                                cut.polls++;
                                if ((status >> 8) & 1u) {
                                    cut.next_poll_ps = now + 20 * US;
                                } else {
                                    cut.status = status;
                                    cut.idle_ps = now;
                                }
                            }
                        }
                    }

                    // a cut transfer: the reset source at the device state, the write after the reset ends and
                    // TWI_STATUS polled every 20 us until busy clears
                    for (auto& cut : twi_cuts) {
                        if (first_cycle && cut.reset_ps && !cut.reset_end_ps)
                            cut.reset_end_ps = now;
                        if (cut.reset_end_ps && !cut.second_sequence && now >= cut.reset_end_ps + 5 * US)
                            cut.second_sequence = spi.write(uint16_t(0x040 + 4 * cut.master),
                                                            {0x80000000u | uint32_t(cut.second_data) << 16 |
                                                             uint32_t(cut.second_register) << 8 | cut.device});
                        if (cut.second_done_ps && !cut.idle_ps && !cut.poll_sequence && now >= cut.next_poll_ps &&
                            now < cut.deadline(end_ps))
                            cut.poll_sequence = spi.read(uint16_t(0x041 + 4 * cut.master), 1);
                    }

                    // a pixel domain may stop from the frame that sets its bit until just after the one that clears it
                    for (int view = 0; view < 2; view++) {
                        bool allowed = false;
                        for (auto& reset : resets)
                            if (reset.bit == view + 1 && spi.finished + 1 >= reset.set_sequence &&
                                (!reset.clear_ps || now < reset.clear_ps + US))
                                allowed = true;
                        for (auto& board : board_resets)
                            allowed |= board.start_ps && !board.sinks_restarted && !board.lock;
                        sinks[view]->stop_allowed = allowed;
                    }

                    top.spi_sck = spi.pins.sck;
                    top.spi_cs_n = spi.pins.cs_n;
                    top.spi_mosi = spi.pins.mosi;

                    // the master lets its lines go at a clk_ctrl edge inside the reset, so every edge in the
                    // reset is its own and not timed against the standard-mode limits
                    if (before.present && ((before.resets >> RESET_CTRL) & 1u)) {
                        for (auto& cut : twi_cuts)
                            if (cut.trigger_ps && !cut.reset_ps) {
                                const TwiSlave& device = twi[cut.master];
                                cut.reset_ps = now;
                                cut.phase_at_reset = device.phase();
                                cut.bit_at_reset = device.bit();
                                cut.pulling_at_reset = device.pulling();
                                cut.scl_high_at_reset = device.clock_high();
                            }
                        for (auto& device : twi)
                            device.master_reset();
                    }

                    unsigned sda_in = 0, scl_in = 0;
                    for (int index = 0; index < 6; index++) {
                        bool scl = !((top.twi_scl_oe >> index) & 1u);
                        bool sda = !((top.twi_sda_oe >> index) & 1u);
                        bool pull = twi[size_t(index)].step(scl, sda, now);
                        scl_in |= unsigned(scl) << index;
                        sda_in |= unsigned(sda && !pull) << index;
                    }
                    top.twi_scl_in = uint8_t(scl_in);
                    top.twi_sda_in = uint8_t(sda_in);

                    // a DOMAIN_RESET.ctrl write at SCK 10 MHz (60 ns low, 40 ns high) starts as the device enters
                    // its bit and lands in the SCL high phase about 5.7 us later. RESET_N and the lock fall 2.5 us
                    // after it, in the SCL low phase.
                    for (auto& cut : twi_cuts) {
                        if (cut.trigger_ps || !cut.first_sequence || spi.finished < cut.first_sequence)
                            continue;
                        const TwiSlave& device = twi[cut.master];
                        bool reached = cut.phase == "read_low" ? device.phase() == "read_bit" && device.pulling()
                                                               : device.phase() == cut.phase;
                        if (!reached)
                            continue;
                        cut.trigger_ps = now;
                        if (cut.source == "ctrl_bit") {
                            std::vector<bool> bits;
                            auto push = [&bits](uint32_t value, int width) {
                                for (int bit = width - 1; bit >= 0; bit--)
                                    bits.push_back((value >> bit) & 1u);
                            };
                            push(0x02, 8);
                            push(0x006, 16);
                            push(0x100, 32);
                            DomainReset reset;
                            reset.bit = 8;
                            reset.set_sequence = spi.raw_frame(bits, 3, -1, 2);
                            held = 0;
                            shadow.clear();
                            resets.push_back(reset);
                        } else {
                            BoardReset board;
                            board.due_ps = now + 5 * US / 2;
                            board.length_ps = cut.pulse_ps;
                            board.lock = cut.source == "pll_lock";
                            board.placed = true;
                            board_resets.push_back(board);
                        }
                        std::printf("two-wire master %u: device %02x in the %s at %.3f us, %s\n", cut.master,
                                    cut.device, twi_phase_name(cut.phase), double(now) / 1e6,
                                    cut.source == "ctrl_bit" ? "DOMAIN_RESET.ctrl write queued"
                                    : cut.source == "reset_n" ? "RESET_N due 2.5 us later"
                                                              : "lock of PLL A due to fall 2.5 us later");
                    }
                    top.ser_lock = uint8_t(scenario.pdb ? top.ser_pdb : 0x3);
                }
                top.clk_ctrl = rise;
            } else if (clock == &clk_pix0) {
                top.clk_pix0 = rise;
            } else if (clock == &clk_pix1) {
                top.clk_pix1 = rise;
            } else {
                unsigned camera = 0;
                while (camera_clocks[camera].get() != clock)
                    camera++;
                unsigned bit = 1u << camera;
                CameraPort& port = *cameras[camera];
                // a deserializer held in power-down has no clock and no LOCK
                port.link_up = link_wanted[camera] && (!scenario.pdb || ((top.cam_pdb >> camera) & 1u));
                if (!rise) {
                    top.cam_pclk &= ~bit;
                } else if (!port.link_up) {
                    port.tick_hidden(now);
                } else {
                    auto sample = port.rising_edge(now);
                    top.cam_data_rise = uint32_t(put_field(top.cam_data_rise, 8 * camera, 8, sample.data_rise));
                    top.cam_data_fall = uint32_t(put_field(top.cam_data_fall, 8 * camera, 8, sample.data_fall));
                    top.cam_hsync_rise = uint8_t(put_field(top.cam_hsync_rise, camera, 1, sample.hsync_rise));
                    top.cam_hsync_fall = uint8_t(put_field(top.cam_hsync_fall, camera, 1, sample.hsync_fall));
                    top.cam_vsync_rise = uint8_t(put_field(top.cam_vsync_rise, camera, 1, sample.vsync_rise));
                    top.cam_vsync_fall = uint8_t(put_field(top.cam_vsync_fall, camera, 1, sample.vsync_fall));
                    top.cam_pclk |= bit;
                }
                unsigned lock = top.cam_lock;
                top.cam_lock = uint8_t(port.link_up && !port.lock_lost ? (lock | bit) : (lock & ~bit));
            }
        }
        top.eval();
        if (context->gotError()) {
            check.fail("%.3f us: the RTL stopped on an assertion", double(now) / 1e6);
            return check.finish();
        }

        // no port takes a transfer while the logic behind it is in reset: handshakes are judged on the
        // levels sampled at the edge, registered outputs after it
        Probes after = read_probes(top);
        for (unsigned bit = 0; after.present && bit < 8; bit++) {
            bool level = (after.resets >> bit) & 1u, was = (resets_seen >> bit) & 1u;
            if (level && !was)
                spans.push_back({bit, now});
            if (!level && was)
                for (auto& span : spans)
                    if (span.bit == bit && span.fall_ps == UINT64_MAX) {
                        span.fall_ps = now;
                        if (bit >= RESET_CAM0 && span.rise_ps > release_ps)
                            awaiting_pixel |= 1u << (bit - RESET_CAM0);
                    }
        }
        resets_seen = after.resets;
        // each kind of port fault is printed once and counted every time
        static const char* domain_names_short[4] = {"capture 0", "capture 1", "capture 2", "capture 3"};
        auto port_expect = [&check, &port_faults](bool condition, const char* kind, const char* format, auto... args) {
            check.checks++;
            if (condition)
                return;
            if (port_faults[kind]++ == 0)
                check.fail(format, args...);
            else
                check.failures++;
        };
        for (Clock* clock : edged) {
            if (!clock->level || !before.present)
                continue;
            auto in_reset = [&before](unsigned bit) { return bool((before.resets >> bit) & 1u); };
            if (clock == &clk_mem) {
                if (in_reset(RESET_MEM)) {
                    cycles_checked_in_reset[RESET_MEM]++;
                    port_expect(before.refill_ready == 0, "refill", "%.3f us: refill ready %x while clk_mem is in reset",
                                 double(now) / 1e6, before.refill_ready);
                    port_expect(before.pixel_valid == 0, "line FIFO", "%.3f us: line FIFO write %x while clk_mem is in reset",
                                 double(now) / 1e6, before.pixel_valid);
                    port_expect(top.sdram_cke == 0 && top.sdram_cs_n == 3 && top.sdram_dq_oe == 0, "SDRAM",
                                 "%.3f us: SDRAM CKE %x, CS_N %x, DQ enable %x while clk_mem is in reset",
                                 double(now) / 1e6, unsigned(top.sdram_cke), unsigned(top.sdram_cs_n),
                                 unsigned(top.sdram_dq_oe));
                } else if (!first_refill_after_reset_ps && (before.refill_valid & before.refill_ready)) {
                    for (auto& span : spans)
                        if (span.bit == RESET_MEM && span.rise_ps > release_ps && span.fall_ps < now)
                            first_refill_after_reset_ps = now;
                }
            } else if (clock == &clk_ctrl) {
                if (in_reset(RESET_CTRL)) {
                    cycles_checked_in_reset[RESET_CTRL]++;
                    port_expect(!top.spi_miso_oe && !top.twi_scl_oe && !top.twi_sda_oe, "clk_ctrl",
                                 "%.3f us: MISO enable %d, SCL pulls %x, SDA pulls %x while clk_ctrl is in reset",
                                 double(now) / 1e6, int(top.spi_miso_oe), unsigned(top.twi_scl_oe),
                                 unsigned(top.twi_sda_oe));
                }
                // LINK_CONTROL.pdb follows the board reset only
                for (unsigned link = 0; scenario.pdb && link < 6; link++) {
                    bool pin = link < 4 ? (top.cam_pdb >> link) & 1u : (top.ser_pdb >> (link - 4)) & 1u;
                    if (board_reset_near(now)) {
                        pdb_seen[link] = false;
                        continue;
                    }
                    if (pdb_seen[link] && !pin) {
                        check.fail("%.3f us: PDB of link %u fell", double(now) / 1e6, link);
                        pdb_seen[link] = false;
                    }
                    pdb_seen[link] |= pin;
                }
            } else if (clock == &clk_pix0 || clock == &clk_pix1) {
                int view = clock == &clk_pix0 ? 0 : 1;
                if (in_reset(RESET_PIX0 + unsigned(view))) {
                    cycles_checked_in_reset[RESET_PIX0 + unsigned(view)]++;
                    bool idle = view == 0 ? !top.vid0_de && !top.vid0_hsync && !top.vid0_vsync && top.vid0_d == 0x1080
                                          : !top.vid1_de && !top.vid1_hsync && !top.vid1_vsync && top.vid1_d == 0x1080;
                    port_expect(idle, view == 0 ? "video 0" : "video 1", "%.3f us: video port %d not blank while clk_pix%d is in reset",
                                 double(now) / 1e6, view, view);
                }
            } else {
                unsigned camera = 0;
                while (camera < 4 && camera_clocks[camera].get() != clock)
                    camera++;
                bool write = (after.capture_write >> camera) & 1u;
                if (in_reset(RESET_CAM0 + camera)) {
                    cycles_checked_in_reset[RESET_CAM0 + camera]++;
                    port_expect(!write, domain_names_short[camera], "%.3f us: capture %u wrote its stripe RAM while cam %u is in reset",
                                 double(now) / 1e6, camera, camera);
                } else if (write && ((awaiting_pixel >> camera) & 1u)) {
                    // the first pixel taken after each release of this camera
                    capture_after_release.push_back({camera, now});
                    awaiting_pixel &= ~(1u << camera);
                }
            }
        }

        // registered outputs of the edges just taken
        for (Clock* clock : edged) {
            if (!clock->level)
                continue;
            if (clock == &clk_mem) {
                dq_in = 0;
                for (int channel = 0; channel < 2; channel++) {
                    SdramPins pins;
                    pins.cke = (top.sdram_cke >> channel) & 1u;
                    pins.cs_n = (top.sdram_cs_n >> channel) & 1u;
                    pins.ras_n = (top.sdram_ras_n >> channel) & 1u;
                    pins.cas_n = (top.sdram_cas_n >> channel) & 1u;
                    pins.we_n = (top.sdram_we_n >> channel) & 1u;
                    pins.ba = unsigned(field(top.sdram_ba, 2 * channel, 2));
                    pins.a = unsigned(field(top.sdram_a, 12 * channel, 12));
                    pins.dqm = unsigned(field(top.sdram_dqm, 4 * channel, 4));
                    pins.dq_out = uint32_t(field(top.sdram_dq_out, 32 * channel, 32));
                    pins.dq_oe = (top.sdram_dq_oe >> channel) & 1u;
                    dq_in |= uint64_t(sdram[channel]->clock(pins)) << (32 * channel);

                    uint64_t words = channel_words(channel);
                    uint64_t& oldest = history[channel][memory_cycles % window];
                    if (active_from != UINT64_MAX && memory_cycles + 1 >= active_from + window)
                        pending_peak[channel] = std::max(pending_peak[channel], words - oldest);
                    oldest = words;
                    uint64_t reads = read_words(channel);
                    uint64_t& oldest_read = read_history[channel][memory_cycles % half];
                    if (active_from != UINT64_MAX && memory_cycles + 1 >= active_from + half)
                        pending_burst[channel] = std::max(pending_burst[channel], reads - oldest_read);
                    oldest_read = reads;
                }
                memory_cycles++;
                top.sdram_dq_in = dq_in;
            } else if (clock == &clk_pix0 && now > release_ps && now < end_ps) {
                size_t vsyncs = sink0.vsync_ps.size();
                sink0.clock(top.vid0_d, top.vid0_hsync, top.vid0_vsync, top.vid0_de, now);
                if (top.vid0_de) {
                    if (active_from == UINT64_MAX)
                        active_from = memory_cycles;
                    for (int channel = 0; channel < 2; channel++) {
                        interval_peak[channel] = std::max(interval_peak[channel], pending_peak[channel]);
                        interval_burst[channel] = std::max(interval_burst[channel], pending_burst[channel]);
                        pending_peak[channel] = pending_burst[channel] = 0;
                    }
                }
                if (sink0.vsync_ps.size() != vsyncs) {
                    marks.push_back({now, memory_cycles, {channel_words(0), channel_words(1)},
                                     {interval_peak[0], interval_peak[1]}, {interval_burst[0], interval_burst[1]}});
                    interval_peak[0] = interval_peak[1] = interval_burst[0] = interval_burst[1] = 0;
                    pending_peak[0] = pending_peak[1] = pending_burst[0] = pending_burst[1] = 0;
                    active_from = UINT64_MAX;
                    if (scenario.full)
                        counter_reads.push_back({spi.read(COUNTER_FIRST, COUNTER_WORDS), now});
                }
            } else if (clock == &clk_pix1 && now > release_ps && now < end_ps) {
                sink1.clock(top.vid1_d, top.vid1_hsync, top.vid1_vsync, top.vid1_de, now);
            }
        }
    }

    // reset spans of the domain resets, the board reset left out
    std::vector<ResetSpan> domain_spans;
    for (auto& span : spans)
        if (span.rise_ps > release_ps)
            domain_spans.push_back(span);
    const char* domain_names[8] = {"clk_ctrl", "clk_mem", "clk_pix0", "clk_pix1", "cam 0", "cam 1", "cam 2", "cam 3"};
    if (!probes.present)
        std::printf("no port probes in this build: ports in reset, first-cycle accesses and camera resets not "
                    "checked\n");
    for (auto& reset : resets) {
        if (!probes.present || !reset.set_ps)
            continue;
        unsigned bit = reset.bit == 8 ? RESET_CTRL : reset.bit == 0 ? RESET_MEM : reset.bit < 3 ? reset.bit + 1 : reset.bit;
        bool seen = false;
        for (auto& span : domain_spans)
            seen |= span.bit == bit;
        check.expect(seen && cycles_checked_in_reset[bit] > 0, "%s: DOMAIN_RESET written, %s reset seen, %ld port "
                     "checks in reset", domain_names[bit], seen ? "" : "no", cycles_checked_in_reset[bit]);
    }
    for (auto& [kind, count] : port_faults)
        std::printf("port check %s failed in %ld cycles\n", kind.c_str(), count);
    for (auto& span : domain_spans)
        std::printf("%s in reset from %.3f to %.3f us, ports checked in %ld cycles of this domain's resets\n",
                    domain_names[span.bit], double(span.rise_ps) / 1e6, double(span.fall_ps) / 1e6,
                    cycles_checked_in_reset[span.bit]);
    if (first_cycle_sequence)
        check.expect(first_cycle_sequence <= spi.finished, "the first-cycle write did not leave the bus");
    if (first_refill_after_reset_ps)
        for (auto& span : domain_spans)
            if (span.bit == RESET_MEM && span.fall_ps < first_refill_after_reset_ps)
                std::printf("first refill accepted %.0f clk_mem cycles after the clk_mem reset\n",
                            double(first_refill_after_reset_ps - span.fall_ps) / 8000.0);

    // a camera reset: link down from the reset to the first VSYNC after it, the frame it cut is invalid and
    // no pixel is taken before that VSYNC
    for (auto& span : domain_spans) {
        if (span.bit < RESET_CAM0 || span.fall_ps == UINT64_MAX)
            continue;
        unsigned camera = span.bit - RESET_CAM0;
        outages.push_back({camera, span.rise_ps, span.fall_ps, "", !board_reset_near(span.rise_ps)});
        const CameraFrameRecord* next = nullptr;
        for (auto& record : cameras[camera]->frames)
            if (record.vsync_ps > span.fall_ps) {
                next = &record;
                break;
            }
        uint64_t taken = 0;
        for (auto& entry : capture_after_release)
            if (entry.first == camera && entry.second > span.fall_ps && !taken)
                taken = entry.second;
        uint64_t period = camera_clocks[camera]->period_ps();
        if (!check.expect(next != nullptr, "cam %u: no VSYNC after the reset ended", camera))
            continue;
        std::printf("cam %u: reset ended %.0f camera cycles before the next VSYNC, first pixel taken %.0f cycles "
                    "after that VSYNC\n", camera, double(next->vsync_ps - span.fall_ps) / double(period),
                    taken ? (double(taken) - double(next->vsync_ps)) / double(period) : -1.0);
        check.expect(!taken || taken > next->vsync_ps, "cam %u: pixel taken at %.3f us, before the first VSYNC after "
                     "the reset at %.3f us", camera, double(taken) / 1e6, double(next->vsync_ps) / 1e6);
    }

    // TWI transfers, what each device saw and its protocol checks
    for (auto& expect : twi_expects) {
        TwiSlave& device = twi[expect.master];
        if (expect.write)
            check.expect(device.writes == 1 && device.registers[expect.register_address] == expect.data,
                         "two-wire master %u: %ld writes, register %02x holds %02x, expected one write of %02x",
                         expect.master, device.writes, expect.register_address,
                         device.registers[expect.register_address], expect.data);
        else
            check.expect(device.reads == 1, "two-wire master %u: %ld reads, expected one", expect.master,
                         device.reads);
    }
    // cut transfers: the reset inside the device's own bit, then the write as a transfer of its own
    for (auto& cut : twi_cuts) {
        TwiSlave& device = twi[cut.master];
        const char* source = cut.source == "ctrl_bit" ? "DOMAIN_RESET.ctrl" : cut.source == "reset_n" ? "RESET_N"
                                                                                                     : "the lock of PLL A";
        if (!check.expect(cut.trigger_ps, "two-wire master %u: device %02x never reached the %s", cut.master,
                          cut.device, twi_phase_name(cut.phase)))
            continue;
        if (!check.expect(cut.reset_ps && cut.reset_end_ps, "two-wire master %u: no clk_ctrl reset followed the "
                          "device state at %.3f us", cut.master, double(cut.trigger_ps) / 1e6))
            continue;
        bool placed = cut.phase == "read_low" ? cut.phase_at_reset == "read_bit" && cut.pulling_at_reset
                                              : cut.phase_at_reset == cut.phase;
        std::printf("two-wire master %u: clk_ctrl reset by %s from %.3f to %.3f us, %.2f us into the device's bit, "
                    "device %02x in the %s%s, SCL %s, SDA %s by the device\n",
                    cut.master, source, double(cut.reset_ps) / 1e6, double(cut.reset_end_ps) / 1e6,
                    double(cut.reset_ps - cut.trigger_ps) / 1e6, cut.device, twi_phase_name(cut.phase_at_reset),
                    cut.phase_at_reset == "read_bit" ? (" bit " + std::to_string(cut.bit_at_reset)).c_str() : "",
                    cut.scl_high_at_reset ? "high" : "low", cut.pulling_at_reset ? "held low" : "released");
        check.expect(placed, "two-wire master %u: clk_ctrl reset with device %02x in the %s, expected the %s%s",
                     cut.master, cut.device, twi_phase_name(cut.phase_at_reset), twi_phase_name(cut.phase),
                     cut.phase == "read_low" ? " with SDA held low" : "");
        if (!check.expect(cut.second_done_ps, "two-wire master %u: the write after the reset did not leave the bus",
                          cut.master))
            continue;
        std::printf("two-wire master %u: write of %02x to register %02x (held %02x) written %.1f us after the reset "
                    "ended, %d TWI_STATUS reads, busy clear by %.3f us\n",
                    cut.master, cut.second_data, cut.second_register, cut.before[cut.second_register],
                    double(cut.second_done_ps - cut.reset_end_ps) / 1e6, cut.polls, double(cut.idle_ps) / 1e6);
        if (!check.expect(cut.idle_ps, "two-wire master %u: TWI_STATUS.busy still set 2 ms after the write that "
                          "followed the reset", cut.master))
            continue;
        check.expect(!((cut.status >> 9) & 1u), "two-wire master %u: TWI_STATUS.nack set after the write that "
                     "followed the reset (TWI_STATUS %03x)", cut.master, cut.status & 0x3FFu);

        // the cut write may have completed, the write after the reset must have, nothing else changes
        long unchanged = 0;
        for (unsigned address = 0; address < 256; address++) {
            uint8_t old = cut.before[uint8_t(address)];
            uint8_t expected = address == cut.second_register ? cut.second_data : old;
            bool either = !cut.read && address == cut.first_register;
            if (plant_twi && address == cut.second_register) {
                expected ^= 0x01;
                plant_twi = false;
            }
            uint8_t value = device.registers[uint8_t(address)];
            bool good = value == expected || (either && value == cut.first_data);
            unchanged += good && value == old;
            if (either)
                check.expect(good, "two-wire master %u: device %02x register %02x holds %02x, expected %02x or the "
                             "cut write's %02x", cut.master, cut.device, address, value, expected, cut.first_data);
            else
                check.expect(good, "two-wire master %u: device %02x register %02x holds %02x, expected %02x",
                             cut.master, cut.device, address, value, expected);
        }
        std::printf("two-wire master %u: device %02x registers compared, %ld kept, register %02x holds %02x\n",
                    cut.master, cut.device, unchanged, cut.second_register,
                    device.registers[cut.second_register]);
        if (!cut.read)
            std::printf("two-wire master %u: register %02x of the cut write holds %02x (before %02x, cut write %02x)\n",
                        cut.master, cut.first_register, device.registers[cut.first_register],
                        cut.before[cut.first_register], cut.first_data);
    }
    for (auto& device : twi) {
        for (auto& error : device.errors)
            check.fail("two-wire protocol: %s", error.c_str());
        if (device.writes || device.reads || device.protocol_errors)
            std::printf("two-wire device %02x: %ld writes, %ld reads, %ld protocol errors\n", device.address,
                        device.writes, device.reads, device.protocol_errors);
    }
    for (auto& expect : expects) {
        check.expect(expect.done, "%s: the read did not finish", expect.what.c_str());
        if (expect.done)
            std::printf("read 0x%03x under mask %08x: %s\n", expect.address, expect.mask, expect.what.c_str());
    }

    // frame starts, from VSYNC less the front porch and the three-cycle port delay
    const Raster* rasters[2] = {&raster0, &raster1};
    const uint64_t pixel_hz[2] = {67500000, 33750000};
    auto pixel_time = [&pixel_hz](int view, uint64_t cycles) { return cycles * 1000000000000ull / pixel_hz[view]; };
    std::vector<uint64_t> starts[2];
    for (int view = 0; view < 2; view++)
        for (uint64_t vsync : sinks[view]->vsync_ps)
            starts[view].push_back(vsync - pixel_time(view, uint64_t(rasters[view]->v_front) * rasters[view]->h_total + 3));

    // frame starts aligned
    uint64_t tolerance_ps = pixel_time(1, 4);
    for (int view = 0; view < 2; view++) {
        const auto& other = starts[1 - view];
        for (uint64_t start : starts[view]) {
            bool running = false, aligned = false;
            for (size_t index = 0; index < other.size(); index++) {
                aligned |= other[index] + tolerance_ps >= start && other[index] <= start + tolerance_ps;
                if (index + 1 < other.size() && other[index] <= start + tolerance_ps &&
                    other[index + 1] + tolerance_ps >= start &&
                    other[index + 1] - other[index] + tolerance_ps >= output_period_ps &&
                    other[index + 1] - other[index] <= output_period_ps + tolerance_ps)
                    running = true;
            }
            check.expect(!running || aligned, "view %d: frame start at %.3f us is not aligned with view %d", view,
                         double(start) / US, 1 - view);
        }
    }

    // one stop per pixel domain reset, rejoined within a frame
    for (int view = 0; view < 2; view++) {
        int expected = 0;
        for (auto& reset : resets) {
            if (reset.bit != view + 1 || !reset.set_ps)
                continue;
            expected++;
            if (!reset.clear_ps)
                continue;
            uint64_t first = 0;
            for (uint64_t start : starts[view])
                if (start + US > reset.clear_ps) {
                    first = start;
                    break;
                }
            check.expect(first && first <= reset.clear_ps + output_period_ps + 2 * US,
                         "view %d: no frame start within a frame of the release at %.3f us", view,
                         double(reset.clear_ps) / US);
        }
        for (auto& board : board_resets) {
            if (!board.end_ps)
                continue;
            expected += !board.lock;
            uint64_t first = 0;
            for (uint64_t start : starts[view])
                if (start > board.start_ps) {
                    first = start;
                    break;
                }
            check.expect(first && first <= board.end_ps + output_period_ps + 2 * US,
                         "view %d: no frame start within a frame of the board reset at %.3f us", view,
                         double(board.end_ps) / US);
        }
        check.expect(sinks[view]->stops == expected, "view %d: raster stopped %d times for %d domain and board resets",
                     view, sinks[view]->stops, expected);
    }

    // boundaries
    std::vector<uint64_t> boundaries(starts[0]);
    boundaries.insert(boundaries.end(), starts[1].begin(), starts[1].end());
    std::sort(boundaries.begin(), boundaries.end());
    boundaries.erase(std::unique(boundaries.begin(), boundaries.end(),
                                 [](uint64_t first, uint64_t later) { return later < first + US; }),
                     boundaries.end());
    auto boundary_from = [&boundaries](uint64_t time) {
        for (uint64_t boundary : boundaries)
            if (boundary >= time)
                return boundary;
        return UINT64_MAX;
    };

    // register set in force at each boundary. A COMMIT written while another is pending has no effect, a
    // clk_ctrl reset before the swap abandons it, and a clk_mem reset keeps the active set but delays a
    // pending swap past its own release.
    std::vector<SetChange> changes{{0, "", false}};
    uint64_t pending_until = 0;
    for (auto& commit : commits) {
        if (!commit.done_ps || commit.done_ps < pending_until)
            continue;
        uint64_t earliest = commit.done_ps + 3 * US;
        uint64_t apply = boundary_from(earliest);
        for (auto& reset : resets)
            if (reset.bit == 0 && reset.set_ps > commit.done_ps && reset.set_ps < apply)
                apply = reset.clear_ps ? boundary_from(reset.clear_ps + 3 * US) : UINT64_MAX;
        uint64_t early = boundary_from(commit.done_ps > US / 2 ? commit.done_ps - US / 2 : 0);
        if (early < earliest)
            changes.push_back({early, commit.registers, true});
        pending_until = apply;
        bool abandoned = false;
        for (auto& reset : resets)
            if (reset.bit == 8 && reset.set_ps > commit.done_ps && reset.set_ps < apply + US) {
                abandoned |= reset.set_ps + US < apply;
                pending_until = std::min(pending_until, reset.set_ps);
                if (reset.set_ps + US >= apply)
                    changes.push_back({apply, commit.registers, true});
            }
        for (auto& board : board_resets)
            if (board.start_ps > commit.done_ps && board.start_ps < apply + US) {
                abandoned |= board.start_ps + US < apply;
                pending_until = std::min(pending_until, board.start_ps);
                if (board.start_ps + US >= apply)
                    changes.push_back({apply, commit.registers, true});
            }
        if (!abandoned && apply != UINT64_MAX)
            changes.push_back({apply, commit.registers, false});
    }
    // a board reset returns the active set to its reset values
    for (auto& board : board_resets)
        if (board.start_ps)
            changes.push_back({board.start_ps, "", false});
    std::stable_sort(changes.begin(), changes.end(),
                     [](const SetChange& a, const SetChange& b) { return a.at_ps < b.at_ps; });

    // substitute values per view
    std::vector<uint32_t> substitutes[2];
    for (int view = 0; view < 2; view++) {
        substitutes[view].push_back(RESET_SUBSTITUTE);
        for (auto& commit : commits)
            if (!commit.registers.empty())
                substitutes[view].push_back(register_value(commit.registers, uint16_t(0x217 + 64 * view), RESET_SUBSTITUTE));
    }

    // reference frames: per output frame and camera the newest complete frame within one camera period
    uint64_t camera_period_ps =
        (uint64_t(format.line_clocks) * format.frame_lines + format.tail_clocks) * 1000000ull / 72;
    uint64_t load_start_ps = release_ps + 20 * US;
    uint64_t first_commit_ps = commits[0].done_ps;
    size_t frames_compared[2] = {0, 0}, pixels_compared[2] = {0, 0}, pixels_differing[2] = {0, 0};
    std::map<size_t, std::map<std::string, uint64_t>> compared_at[2];
    size_t held_pixels[2] = {0, 0};
    std::vector<ShownMask> shown_masks[2];
    for (int view = 0; view < 2; view++) {
        VideoSink& sink = *sinks[view];
        for (size_t frame = 0; frame < sink.frames.size(); frame++) {
            uint64_t boundary = sink.frame_start_ps[frame] -
                                pixel_time(view, uint64_t(rasters[view]->v_active_start) * rasters[view]->h_total);
            std::string base = directory + "/view" + std::to_string(view) + "_frame" + std::to_string(frame);
            const std::vector<uint8_t>& actual = sink.frames[frame];

            const SetChange* in_force = &changes[0];
            for (auto& change : changes)
                if (change.at_ps <= boundary + US)
                    in_force = &change;
            if (in_force->uncertain) {
                std::printf("view %d frame %zu: boundary near a commit whose outcome depends on a few cycles, not "
                            "compared\n", view, frame);
                continue;
            }

            // a clk_mem reset during the frame leaves the pixels computed before it and substitutes the rest
            const DomainReset* memory_reset = nullptr;
            bool cut = false;
            for (auto& reset : resets)
                if (reset.bit == 0 && reset.set_ps && reset.set_ps < boundary + output_period_ps + US) {
                    memory_reset = &reset;
                    cut = !reset.clear_ps || reset.clear_ps + US > boundary;
                }

            if (in_force->registers.empty()) {
                bool frame_after_board_reset = false;
                for (auto& board : board_resets)
                    frame_after_board_reset |= board.start_ps && board.start_ps < boundary;
                size_t wrong = 0;
                for (size_t index = 0; index + 1 < actual.size(); index += 2) {
                    int x = int(index / 2) % sink.width();
                    bool substitute = is_substitute(RESET_SUBSTITUTE, x, actual[index], actual[index + 1]);
                    for (uint32_t color : substitutes[view])
                        substitute |= cut && is_substitute(color, x, actual[index], actual[index + 1]);
                    wrong += !substitute;
                }
                check.expect(wrong == 0, "view %d frame %zu: %zu pixels differ from the substitute while the active "
                             "set holds its reset values", view, frame, wrong);
                if (frame_after_board_reset)
                    std::printf("view %d frame %zu: active set at its reset values after the board reset, %zu of %zu "
                                "pixels the reset substitute\n", view, frame, actual.size() / 2 - wrong,
                                actual.size() / 2);
                continue;
            }

            unsigned dropped = 0;
            bool uncertain = false;
            for (unsigned camera = 0; camera < 4; camera++) {
                const CameraFrameRecord* chosen = nullptr;
                for (auto& record : cameras[camera]->frames)
                    if (record.ended && record.link_whole && record.end_ps < boundary &&
                        boundary - record.end_ps <= camera_period_ps + camera_period_ps / 5000)
                        chosen = &record;

                // a frame that a camera reset cut is invalid, and a VSYNC just after the release may be missed
                for (auto& span : domain_spans)
                    if (chosen && span.bit == RESET_CAM0 + camera && chosen->vsync_ps < span.fall_ps + 2 * US &&
                        chosen->end_ps + US > span.rise_ps) {
                        uncertain |= chosen->vsync_ps > span.fall_ps;
                        chosen = nullptr;
                    }

                // capture starts at the first VSYNC after CAM_CONFIG enables it, which the register load
                // writes somewhere between the start of the bus traffic and the commit
                if (chosen && chosen->vsync_ps < first_commit_ps + 2 * US) {
                    if (chosen->vsync_ps > load_start_ps)
                        uncertain = true;
                    chosen = nullptr;
                }

                // a board reset frees every buffer and clears CAM_CONFIG, so capture starts again at the first
                // VSYNC after the host writes it
                for (auto& board : board_resets) {
                    if (!chosen || !board.start_ps || boundary < board.start_ps)
                        continue;
                    if (!board.config_ps || chosen->vsync_ps < board.config_ps + 2 * US) {
                        if (board.config_ps && chosen->vsync_ps + 2 * US > board.config_ps)
                            uncertain = true;
                        chosen = nullptr;
                    }
                }

                // a clk_mem reset frees every buffer, capture starts again at the first VSYNC after it
                if (chosen && memory_reset && !cut && chosen->vsync_ps < memory_reset->clear_ps + 2 * US) {
                    if (chosen->vsync_ps + US > memory_reset->clear_ps)
                        uncertain = true;
                    chosen = nullptr;
                }

                // the link monitor takes the link down within a microsecond of the loss and up again at the
                // first VSYNC seen after the relink, and a camera is shown only while its link is up
                for (auto& outage : outages) {
                    if (outage.camera != camera)
                        continue;
                    uint64_t up_ps = UINT64_MAX;
                    for (auto& record : cameras[camera]->frames)
                        if (record.vsync_ps >= outage.relink_ps) {
                            up_ps = record.vsync_ps;
                            break;
                        }
                    if (boundary + 2 * US < outage.down_ps || (up_ps != UINT64_MAX && boundary > up_ps + 2 * US))
                        continue;
                    if (boundary < outage.down_ps + 2 * US || (up_ps != UINT64_MAX && boundary + 2 * US > up_ps))
                        uncertain = true;
                    chosen = nullptr;
                }

                if (!chosen) {
                    // the model needs four files, a dropped camera's content is never read
                    dropped |= 1u << camera;
                    write_file(base + "_camera" + std::to_string(camera) + ".yuv",
                               std::vector<uint8_t>(size_t(format.width) * format.height * 2, 0x80));
                    continue;
                }
                write_file(base + "_camera" + std::to_string(camera) + ".yuv",
                           scene.frame_bytes(camera, chosen->frame, format.height));
            }
            write_file(base + "_rtl.yuv", actual);
            shown_masks[view].push_back({boundary, dropped, uncertain});
            if (uncertain) {
                std::printf("view %d frame %zu: a camera frame began while capture was being enabled, or a link "
                            "changed near the boundary, not compared\n",
                            view, frame);
                continue;
            }
            std::string command = model + " --config " + (scenario.full ? "full" : "short") + " --dropped " +
                                  std::to_string(dropped) + " --output " + base + "_model " + in_force->registers;
            for (unsigned camera = 0; camera < 4; camera++)
                command += " " + base + "_camera" + std::to_string(camera) + ".yuv";
            std::string mkdir = "mkdir -p " + base + "_model";
            if (!check.expect(std::system(mkdir.c_str()) == 0 && std::system(command.c_str()) == 0,
                              "model program failed: %s", command.c_str()))
                continue;
            std::vector<uint8_t> expected = read_file(base + "_model/view" + std::to_string(view) + ".yuv");
            if (!check.expect(expected.size() == actual.size(), "view %d frame %zu: model frame has %zu bytes, RTL %zu",
                              view, frame, expected.size(), actual.size()))
                continue;
            size_t planted = SIZE_MAX;
            if (plant_compare && !actual.empty()) {
                planted = 0;
                expected[0] = uint8_t(actual[0] ^ 0x01);
                plant_compare = false;
                std::printf("SVM_RUNNER_PLANT=compare: expected luma of pixel (0,0) of view %d frame %zu set to %02x\n",
                            view, frame, expected[0]);
            }
            // from the start of a hold a pixel may be substituted; how long after the release is judged below
            uint64_t line_ps = pixel_time(view, uint64_t(rasters[view]->h_total));
            uint64_t frame_end_ps = sink.frame_start_ps[frame] + pixel_time(view, uint64_t(sink.height()) *
                                                                                     rasters[view]->h_total);
            const RefillHold* hold = nullptr;
            for (auto& candidate : holds)
                if (candidate.start_ps < frame_end_ps && candidate.end_ps + line_ps > sink.frame_start_ps[frame])
                    hold = &candidate;
            size_t substituted = 0, differing = 0, held = 0;
            uint64_t last_held_ps = 0;
            for (size_t index = 0; index < actual.size(); index += 2) {
                if (expected[index] == actual[index] && expected[index + 1] == actual[index + 1])
                    continue;
                int x = int(index / 2) % sink.width(), y = int(index / 2) / sink.width();
                bool substitute = false;
                for (uint32_t color : substitutes[view])
                    substitute |= is_substitute(color, x, actual[index], actual[index + 1]);
                if (cut && substitute && index != planted) {
                    substituted++;
                    continue;
                }
                uint64_t shown_ps = sink.frame_start_ps[frame] +
                                    pixel_time(view, uint64_t(y) * rasters[view]->h_total + uint64_t(x));
                if (hold && substitute && shown_ps >= hold->start_ps && index != planted) {
                    held++;
                    last_held_ps = std::max(last_held_ps, shown_ps);
                    continue;
                }
                if (!differing++)
                    check.fail("view %d frame %zu: first difference at pixel (%d,%d), expected Y %02x C %02x, actual "
                               "Y %02x C %02x",
                               view, frame, x, y, expected[index], expected[index + 1], actual[index],
                               actual[index + 1]);
            }
            if (cut)
                std::printf("view %d frame %zu: cut by the clk_mem reset, %zu pixels substituted\n", view, frame,
                            substituted);
            // the output must be back on time within a line of the release
            if (hold) {
                double after = held ? (double(last_held_ps) - double(hold->end_ps)) / double(line_ps) : 0.0;
                std::printf("view %d frame %zu: memory held %.1f us from %.1f us, %zu pixels substituted, the last "
                            "%.2f lines (%.1f us) after the release\n",
                            view, frame, double(hold->end_ps - hold->start_ps) / 1e6, double(hold->start_ps) / 1e6,
                            held, after, after * double(line_ps) / 1e6);
                check.expect(after <= 1.0, "view %d frame %zu: output back on time %.2f lines after the release, "
                             "limit 1", view, frame, after);
                held_pixels[view] += held;
            }
            std::printf("view %d frame %zu: %zu pixels compared, %zu differ, cameras dropped %x\n", view, frame,
                        actual.size() / 2, differing, dropped);
            frames_compared[view]++;
            pixels_compared[view] += actual.size() / 2;
            pixels_differing[view] += differing;
            compared_at[view][frame] = read_counters(base + "_model/counters.txt");
        }
        check.expect(sink.frames.size() >= size_t(scenario.frames), "view %d: %zu frames captured, expected %d", view,
                     sink.frames.size(), scenario.frames);
    }
    for (int view = 0; view < 2; view++)
        std::printf("view %d: %zu frames compared, %zu pixels, %zu differ\n", view, frames_compared[view],
                    pixels_compared[view], pixels_differing[view]);

    // a lost camera is gray within two output frames, and shown again within two frames of its first VSYNC
    // with the link up; the bound counted from the relink itself is three frames
    for (auto& outage : outages) {
        if (!outage.bounded || outage.relink_ps == UINT64_MAX ||
            outage.relink_ps < outage.down_ps + 2 * output_period_ps / 10)
            continue;
        uint64_t up_ps = UINT64_MAX;
        for (auto& record : cameras[outage.camera]->frames)
            if (record.vsync_ps >= outage.relink_ps) {
                up_ps = record.vsync_ps;
                break;
            }
        for (int view = 0; view < 2; view++) {
            uint64_t gray_ps = UINT64_MAX, shown_ps = UINT64_MAX;
            bool blind = false;
            for (auto& mask : shown_masks[view]) {
                bool gray = (mask.dropped >> outage.camera) & 1;
                if (mask.boundary_ps > outage.down_ps && gray_ps == UINT64_MAX) {
                    blind |= mask.uncertain;
                    if (gray && !mask.uncertain)
                        gray_ps = mask.boundary_ps;
                }
                if (up_ps != UINT64_MAX && mask.boundary_ps > up_ps && shown_ps == UINT64_MAX) {
                    blind |= mask.uncertain;
                    if (!gray && !mask.uncertain)
                        shown_ps = mask.boundary_ps;
                }
            }
            double gray_frames = gray_ps == UINT64_MAX ? -1 : double(gray_ps - outage.down_ps) / output_period_ps;
            double shown_frames = shown_ps == UINT64_MAX ? -1 : double(shown_ps - up_ps) / output_period_ps;
            double relink_frames = shown_ps == UINT64_MAX ? -1 : double(shown_ps - outage.relink_ps) / output_period_ps;
            std::printf("view %d camera %u: link lost at %.3f ms, back at %.3f ms (%s), first VSYNC with the link up "
                        "at %.3f ms; gray %.2f frames after the loss, shown again %.2f frames after that VSYNC and "
                        "%.2f after the relink%s\n",
                        view, outage.camera, double(outage.down_ps) / 1e9, double(outage.relink_ps) / 1e9,
                        outage.phase.empty() ? "at a set time" : outage.phase.c_str(),
                        up_ps == UINT64_MAX ? -1.0 : double(up_ps) / 1e9, gray_frames, shown_frames, relink_frames,
                        blind ? ", a frame on the way was not compared" : "");
            check.expect(gray_ps != UINT64_MAX && gray_frames <= 2.0, "view %d camera %u: not gray within two frames "
                         "of the link loss", view, outage.camera);
            check.expect(up_ps != UINT64_MAX && shown_ps != UINT64_MAX && shown_frames <= 2.0,
                         "view %d camera %u: not shown again within two frames of the first VSYNC with the link up",
                         view, outage.camera);
            check.expect(shown_ps != UINT64_MAX && relink_frames <= 3.0, "view %d camera %u: not shown again within "
                         "three frames of the relink", view, outage.camera);
        }
    }

    // counters of each frame, from the reads in the vertical blanking before and after it
    std::vector<const CounterRead*> done;
    for (auto& read : counter_reads)
        if (read.done_ps && read.words.size() == COUNTER_WORDS)
            done.push_back(&read);
    for (int view = 0; scenario.full && view < 2; view++) {
        VideoSink& sink = *sinks[view];
        for (size_t frame = 0; frame < sink.frames.size(); frame++) {
            uint64_t start = sink.frame_start_ps[frame];
            const CounterRead *before = nullptr, *after = nullptr;
            for (const CounterRead* read : done) {
                if (read->queued_ps < start)
                    before = read;
                else if (!after)
                    after = read;
            }
            if (!before || !after || before->done_ps > start || after->done_ps > start + output_period_ps) {
                std::printf("view %d frame %zu counters: no read in the blanking on both sides\n", view, frame);
                continue;
            }
            ViewCounts counts = difference(view_counts(*after, view), view_counts(*before, view));


            std::printf("view %d frame %zu counters: underrun %u, late skipped %u, late discarded %u, substituted "
                        "%u, capped %u, gray %u",
                        view, frame, counts.underrun, counts.late_skipped, counts.late_discarded, counts.substituted,
                        counts.capped, counts.gray);
            auto model_counts = compared_at[view].find(frame);
            if (model_counts != compared_at[view].end()) {
                std::string prefix = "view" + std::to_string(view) + ".";
                auto& values = model_counts->second;
                std::printf("; model substituted %llu, capped %llu, gray %llu",
                            (unsigned long long)values[prefix + "substituted"],
                            (unsigned long long)values[prefix + "capped"], (unsigned long long)values[prefix + "gray"]);
            }
            std::printf("\n");
        }
    }

    // totals since the last clk_mem reset
    if (!done.empty() && done.back() == &counter_reads.back()) {
        const CounterRead& last = counter_reads.back();
        std::printf("frame boundaries since the clk_mem reset: %u\n", last.at(0x008));
        // the read ends up to a frame after the sinks stop, and its mirror word may be a boundary behind
        if (!board_resets.empty() && board_resets.back().end_ps) {
            long seen = 0;
            for (uint64_t boundary : boundaries)
                seen += boundary > board_resets.back().end_ps;
            long count = long(last.at(0x008));
            check.expect(count + 1 >= seen && count <= seen + 1, "FRAME_COUNT reads %ld, %ld boundaries seen after "
                         "the last board reset", count, seen);
        }
        for (int view = 0; view < 2; view++) {
            ViewCounts counts = view_counts(last, view);
            std::printf("view %d totals: underrun %u, late skipped %u, late discarded %u, substituted %u, capped %u, "
                        "gray %u\n",
                        view, counts.underrun, counts.late_skipped, counts.late_discarded, counts.substituted,
                        counts.capped, counts.gray);
            // held memory: every substituted pixel is an underrun, and a hold longer than the line FIFO ring of
            // the output chapter must reach the raster, with late pixels skipped before their fetch
            const double ring_lines = view == 0 ? (scenario.full ? 1.5 : 12.0) : (scenario.full ? 2.0 : 18.0);
            bool outlasts_ring = false;
            for (auto& hold : holds)
                outlasts_ring |= double(hold.end_ps - hold.start_ps) >
                                 ring_lines * double(pixel_time(view, uint64_t(rasters[view]->h_total)));
            if (outlasts_ring) {
                check.expect(held_pixels[view] > 0, "view %d: memory was held and no pixel was substituted", view);
                check.expect(counts.late_skipped > 0, "view %d: memory was held and no late pixel was skipped", view);
            }
            if (!holds.empty())
                check.expect(counts.underrun == held_pixels[view], "view %d: %u underruns counted, %zu pixels "
                             "substituted while memory was held", view, counts.underrun, held_pixels[view]);
            if (scenario.no_underrun) {
                check.expect(counts.underrun == 0, "view %d: %u pixels underran", view, counts.underrun);
                check.expect(counts.late_skipped == 0, "view %d: %u pixels skipped as late", view, counts.late_skipped);
                check.expect(counts.late_discarded == 0, "view %d: %u late pixels discarded", view,
                             counts.late_discarded);
            }
        }
        for (uint16_t camera = 0; camera < 4; camera++)
            std::printf("camera %u: %u frames valid, %u invalid, dropped from %u output frames\n", camera,
                        last.at(uint16_t(0x020 + 4 * camera)), last.at(uint16_t(0x021 + 4 * camera)),
                        last.at(uint16_t(0x022 + 4 * camera)));
    } else {
        check.fail("the counters were not read after the end");
    }

    // channel load between VSYNCs of view 0, one word a clk_mem cycle is the peak; the refill burst limit holds
    // at full size, where an aligned stripe set is 5,120 words a channel and a refill may wait 5,034 cycles
    const double budget = scenario.channel_budget;
    const double burst_budget = 100.0 * (budget / 100.0 * double(half + 5034) - 5120.0) / double(half);
    for (int channel = 0; channel < 2; channel++) {
        double worst = 0, worst_peak = 0, worst_burst = 0;
        for (size_t index = 1; index < marks.size(); index++) {
            const LoadMark& from = marks[index - 1];
            const LoadMark& to = marks[index];
            uint64_t words = to.words[channel] - from.words[channel];
            uint64_t cycles = to.cycle - from.cycle;
            double load = 100.0 * double(words) / double(cycles);
            double peak = 100.0 * double(to.peak[channel]) / double(window);
            double burst = 100.0 * double(to.burst[channel]) / double(half);
            worst = std::max(worst, load);
            worst_peak = std::max(worst_peak, peak);
            worst_burst = std::max(worst_burst, burst);
            std::printf("%s, %.3f to %.3f ms: %llu words in %llu cycles, %.1f%% of peak (%.1f MB/s), in active lines "
                        "%.1f%% at most over %llu cycles and refills %.1f%% at most over %llu cycles\n",
                        sdram[channel]->name.c_str(), double(from.at_ps) / 1e9, double(to.at_ps) / 1e9,
                        (unsigned long long)words, (unsigned long long)cycles, load, load * 5.0, peak,
                        (unsigned long long)window, burst, (unsigned long long)half);
            if (budget > 0) {
                check.expect(load <= budget, "%s: %.1f%% of peak from %.3f ms, budget %.0f%%",
                             sdram[channel]->name.c_str(), load, double(from.at_ps) / 1e9, budget);
                check.expect(peak < budget, "%s: %.1f%% of peak over a stripe period before %.3f ms, budget %.0f%%",
                             sdram[channel]->name.c_str(), peak, double(to.at_ps) / 1e9, budget);
            }
            if (budget > 0 && scenario.full)
                check.expect(burst <= burst_budget,
                             "%s: refills %.1f%% of peak over half a stripe period before %.3f ms, limit %.1f%%",
                             sdram[channel]->name.c_str(), burst, double(to.at_ps) / 1e9, burst_budget);
        }
        std::printf("%s: worst frame %.1f%% of peak, worst stripe period in active lines %.1f%%, worst refill burst "
                    "%.1f%%", sdram[channel]->name.c_str(), worst, worst_peak, worst_burst);
        if (budget > 0)
            std::printf(", budget %.0f%%", budget);
        if (budget > 0 && scenario.full)
            std::printf(", refill burst limit %.1f%%", burst_budget);
        std::printf("\n");
    }
    if (budget > 0)
        check.expect(marks.size() >= 2, "%zu VSYNCs of view 0 seen, the channel load needs two", marks.size());
    std::printf("%.1f ms simulated in %.0f s\n", double(scheduler.now_ps) / 1e9, wall_seconds());

    for (auto* sink : sinks)
        check.expect(sink->check.failures == 0, "%s broke %ld raster rules", sink->name.c_str(),
                     sink->check.failures);
    for (auto* device : sdram) {
        check.expect(!device->controller_reset_expected(), "%s saw no new power-up sequence after the clk_mem reset",
                     device->name.c_str());
        check.expect(device->check.failures == 0, "%s broke %ld SDRAM rules", device->name.c_str(),
                     device->check.failures);
    }
    return check.finish();
}
