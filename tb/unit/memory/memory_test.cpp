#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vsvm_memory.h"
#include "verilated.h"
#ifdef TB_TRACE
#include "verilated_vcd_c.h"
#endif

#include "bits.h"
#include "camera_port.h"
#include "clocks.h"
#include "samples.h"
#include "sdram_device.h"

namespace {

#ifdef MEMORY_FULL_SIZE
// parameter defaults of svm_memory
constexpr int WIDTH = 1280;
constexpr int HEIGHT = 800;
constexpr int LINE_PERIOD = 5000;
constexpr int FRAME_PERIOD = 4166667;
constexpr int GUARD = 16;
constexpr int INIT_CYCLES = 25000;
constexpr uint64_t OUTPUT_FRAME_PS = 33333333333;  // 2,250,000 clk_pix0 cycles
#else
// short configuration of the unit document
constexpr int WIDTH = 128;
constexpr int HEIGHT = 80;
constexpr int LINE_PERIOD = 635;
constexpr int FRAME_PERIOD = 53375;
constexpr int GUARD = 48;
constexpr int INIT_CYCLES = 1000;
constexpr uint64_t OUTPUT_FRAME_PS = 426666667;  // 28,800 clk_pix0 cycles
#endif
constexpr int BLOCKS_X = WIDTH / 8;
constexpr int BLOCKS_Y = HEIGHT / 4;
constexpr int OUTSTANDING = 8;
// READ_LATENCY of the memory document, the edge four cycles after the READ launch
constexpr int READ_LATENCY = 4;
constexpr uint64_t MEM_PS = 8000;
constexpr double BOUNDARY_CYCLES = double(OUTPUT_FRAME_PS) / MEM_PS;
// A frame completes in clk_mem up to this many cycles after the model logs its last byte, and the
// measured period is quantized to a cycle, so ages this close to a limit are judged either way.
constexpr int CROSSING_CYCLES = 16;
// the limit of a nominal period with 100 ppm of drift, and the top of the link monitor's window
constexpr double NOMINAL_LIMIT = FRAME_PERIOD + FRAME_PERIOD * 100 / 1000000 + GUARD;
constexpr double WINDOW_TOP = FRAME_PERIOD + (FRAME_PERIOD * 100 + 999999) / 1000000 +
                              (FRAME_PERIOD + 2 * HEIGHT - 1) / (2 * HEIGHT) + GUARD;
// model frame number of the frame placed against a boundary
constexpr uint64_t PLACED_FRAME = 12;
// a frame may still be on its way into SDRAM this long after its last byte
constexpr uint64_t COMPLETION_MARGIN_PS = 4 * LINE_PERIOD * MEM_PS;

struct Location {
    unsigned bank, row, column;
};

Location block_location(unsigned camera, unsigned slot, unsigned bx, unsigned by)
{
    unsigned rx = bx >> 3, ry = by >> 3;
    Location location;
    location.bank = (rx + 2 * (ry & 1)) & 3;
    location.row = (camera * 3 + slot) * 128 + ry * 5 + (rx >> 2);
    location.column = ((by & 7) * 4 + ((bx & 7) >> 1)) * 16;
    return location;
}

struct Request {
    BlockAddress address;
    int view = 0;
    uint64_t output_frame = 0;
    std::vector<uint32_t> words;
};

struct ViewPort {
    std::deque<BlockAddress> plan[2];
    std::deque<Request> outstanding[2];
    bool holding[2] = {false, false};
    BlockAddress offered[2];
    int flush_countdown = -1;
    int flush_latency = 65;
    bool flood = false;
    bool stop = false;
};

struct Scenario {
    std::string name = "steady";
    int frames = 12;
    bool flood = false;
    int drop_camera = -1;
    unsigned drop_after_line = 56;
    uint64_t drop_length_ps = 0;
    uint64_t drop_at_frame = 3;
    int reset_camera = -1;
    uint64_t reset_camera_at_ps = 0;
    uint64_t reset_camera_length_ps = 5000000;
    // further resets of the same camera, each this far after the previous
    int reset_camera_count = 1;
    uint64_t reset_camera_spacing_ps = 0;
    // camera 0 reset once per lead, released that many edges before a VSYNC, three camera frames apart,
    // every other reset held reset_camera_long_ps
    std::vector<unsigned> release_leads;
    uint64_t reset_camera_long_ps = 0;
    bool noisy_drop = false;
    bool reset_memory = false;
    uint64_t reset_memory_at_ps = 0;

    // cameras with a clock, the others have none and LOCK low
    unsigned cameras = 0xF;
    int ppm[4] = {100, -100, 100, -100};
    CameraFormat format;
    // camera 0 starts this far before its first VSYNC (0 for a random phase)
    uint64_t first_vsync_ps = 0;
    uint64_t end_ps = 0;
    // frames whose VSYNC comes earlier are not judged (0 for three output frames)
    uint64_t judge_after_ps = 0;
    // cameras judged by the directed checks of their scenario instead of the frame counts
    unsigned directed = 0;
    // camera 0 frames after its first: every one published and shown, no link event
    bool whole_frames = false;
    // camera 0 holds one line of this frame back and makes the time up in the blanking
    uint64_t hold_frame = 0;
    unsigned hold_line = 0;
    unsigned hold_clocks = 0;
    // camera 0 keeps CAM_CONFIG at its reset value until a write in line 40 after this time
    uint64_t config_write_ps = 0;
    bool inverted_vsync = false;

    // Whole-line cameras of their own line length, judged at every boundary against their own period.
    // Frame PLACED_FRAME of each ends frame_lead cycles before boundary placed_boundary, and the
    // newest valid frame's age at boundary aimed_boundary must fall in the aimed band.
    bool placed = false;
    unsigned line_clocks[4] = {0, 0, 0, 0};
    uint64_t placed_boundary = 0;
    double frame_lead[4] = {0, 0, 0, 0};
    uint64_t aimed_boundary[4] = {0, 0, 0, 0};
    double aimed_low[4] = {0, 0, 0, 0};
    double aimed_high[4] = {0, 0, 0, 0};
    // cameras whose frame after the placed one has a line without HSYNC, so it is invalid
    unsigned spoiled = 0;

    // Cameras that lose their link relink_blank byte clocks after the last byte of the placed frame and
    // come back at another phase, with relink_line_clocks a line. Their next VSYNC comes relink_lead cycles
    // before the placed boundary. A camera in clock_stopped loses its pixel clock until two lines before
    // that VSYNC, the others lose LOCK alone for lock_low_ps.
    unsigned relinked = 0;
    unsigned clock_stopped = 0;
    unsigned relink_line_clocks[4] = {0, 0, 0, 0};
    unsigned relink_blank[4] = {0, 0, 0, 0};
    double relink_lead[4] = {0, 0, 0, 0};
    uint64_t lock_low_ps[4] = {0, 0, 0, 0};
};

CameraFormat camera_format(const Scenario& scenario, unsigned camera)
{
    CameraFormat format = scenario.format;
    if (scenario.line_clocks[camera])
        format.line_clocks = scenario.line_clocks[camera];
    return format;
}

double camera_period(const Scenario& scenario, unsigned camera, unsigned line_clocks = 0)
{
    CameraFormat format = camera_format(scenario, camera);
    if (line_clocks)
        format.line_clocks = line_clocks;
    double clocks = double(format.line_clocks) * format.frame_lines + format.tail_clocks;
    return clocks * 1e12 / double(camera_frequency(scenario.ppm[camera])) / MEM_PS;
}

// the camera model logs a frame's end at its last active byte
uint64_t last_active_clock(const CameraFormat& format)
{
    return uint64_t(format.first_active_line + format.height - 1) * format.line_clocks + format.hsync_start +
           2 * format.width - 1;
}

// the clk_mem edge that samples frame_boundary k
uint64_t boundary_edge_ps(uint64_t boundary)
{
    return (boundary * OUTPUT_FRAME_PS + MEM_PS - 1) / MEM_PS * MEM_PS;
}

struct Disturbance {
    uint64_t start_ps, end_ps;
};

class Bench {
public:
    Bench(const Scenario& setup, uint64_t seed, int read_latency)
        : scenario(setup), random(seed), check("memory " + setup.name), clk_mem("clk_mem", 125000000)
    {
        context = std::make_unique<VerilatedContext>();
        dut = std::make_unique<Vsvm_memory>(context.get());
        SdramTiming timing;
        timing.init_cycles = INIT_CYCLES;
        timing.read_latency = read_latency;
        for (int channel = 0; channel < 2; channel++)
            sdram[channel] = std::make_unique<SdramDevice>(std::string("sdram ") + char('a' + channel), timing);
        scheduler.add(clk_mem);
        for (unsigned camera = 0; camera < 4; camera++) {
            camera_clocks[camera] = std::make_unique<Clock>("cam_pclk", camera_frequency(scenario.ppm[camera]),
                                                            1000 + random.below(13000));
            CameraFormat format = camera_format(scenario, camera);
            uint64_t frame = uint64_t(format.line_clocks) * format.frame_lines + format.tail_clocks;
            uint64_t start = frame / 2 + random.below(unsigned(frame / 2));
            if (scenario.first_vsync_ps)
                start = frame - scenario.first_vsync_ps * camera_clocks[camera]->frequency_hz / 1000000000000ull;

            // rising edge n sends byte start + n at phase + floor(n 10^12 / f)
            if (scenario.placed) {
                const Clock& clock = *camera_clocks[camera];
                uint64_t lead_ps = uint64_t(scenario.frame_lead[camera] * MEM_PS + 0.5);
                uint64_t end_ps = boundary_edge_ps(scenario.placed_boundary) - lead_ps - clock.phase_ps;
                uint64_t edges = uint64_t(((unsigned __int128)end_ps * clock.frequency_hz + 500000000000ull) /
                                          1000000000000ull);
                start = PLACED_FRAME * frame + last_active_clock(format) - edges;
            }
            cameras[camera] =
                std::make_unique<CameraPort>(camera, format, hashed_camera_byte, start, seed * 17 + camera);
            if ((scenario.spoiled >> camera) & 1u) {
                cameras[camera]->blank_frame = PLACED_FRAME + 1;
                cameras[camera]->blank_line = format.first_active_line + format.height / 2;
                spoiled[camera].insert(PLACED_FRAME + 1);
            }
            // a camera without a clock costs no evaluation
            if ((scenario.cameras >> camera) & 1u)
                scheduler.add(*camera_clocks[camera]);
            else
                cameras[camera]->link_up = false;
        }
        cameras[1]->falling_edge = true;
        cameras[2]->hsync_low = true;
        cameras[2]->vsync_low = true;
        cameras[0]->vsync_low = scenario.inverted_vsync;
        views[0].flush_latency = 65;
        views[1].flush_latency = 33;
        views[0].flood = views[1].flood = scenario.flood;
    }

    Scenario scenario;
    Random random;
    Checker check;
#ifdef TB_TRACE
    VerilatedVcdC* trace = nullptr;
    uint64_t trace_until_ps = 3000000000ull;
#endif
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vsvm_memory> dut;
    Scheduler scheduler;
    Clock clk_mem;
    std::unique_ptr<Clock> camera_clocks[4];
    std::unique_ptr<CameraPort> cameras[4];
    std::unique_ptr<SdramDevice> sdram[2];
    ViewPort views[2];

    uint64_t cycle = 0;
    bool reset = true;
    unsigned camera_reset = 0xF;
    uint64_t next_boundary_ps = OUTPUT_FRAME_PS;
    bool boundary_pending = false;
    uint64_t boundaries = 0;
    uint64_t boundary_ps = 0;
    bool waiting_go = false;
    unsigned flush_done = 0;
    unsigned locked = 0;
    unsigned shown = 0;
    uint64_t dq_in[2] = {0, 0};
    std::vector<Disturbance> disturbed[4];
    uint64_t ready_ps = 0;

    // per output frame and camera, camera frames seen in the blocks read
    std::map<uint64_t, std::map<unsigned, std::set<uint64_t>>> seen;
    std::map<uint64_t, uint64_t> boundary_times;
    std::map<uint64_t, unsigned> shown_at;
    std::map<uint64_t, unsigned> locked_at;
    std::set<uint64_t> abandoned;
    std::map<uint64_t, uint64_t> go_delay_ps;
    uint64_t current_output_frame = 0;
    long blocks_read = 0;

    // event pulses counted as the register file counts them, cleared by a clk_mem reset
    uint32_t frames_valid[4] = {0, 0, 0, 0}, frames_invalid[4] = {0, 0, 0, 0}, dropped[4] = {0, 0, 0, 0};
    unsigned events_previous = 0;
    long words_unmatched = 0;
    unsigned previous_ready = 0;
    std::map<uint64_t, uint64_t> published[4];
    // frames the camera sends invalid on purpose
    std::set<uint64_t> spoiled[4];
    // frames that a view need not show, though it may
    std::set<uint64_t> optional[4];
    struct LinkChange {
        uint64_t time_ps;
        bool up;
    };
    std::vector<LinkChange> link_changes[4];
    unsigned link_previous = 0;

    bool disturbed_during(unsigned camera, uint64_t start_ps, uint64_t end_ps) const
    {
        for (auto& window : disturbed[camera])
            if (window.start_ps <= end_ps && window.end_ps >= start_ps)
                return true;
        return false;
    }

    // every clock's next edge is kept and recomputed only when it toggles
    void run(uint64_t until_ps)
    {
        std::vector<Clock*>& clocks = scheduler.clocks;
        std::vector<uint64_t> next(clocks.size());
        std::vector<int> owner(clocks.size(), -1);
        for (size_t index = 0; index < clocks.size(); index++) {
            next[index] = clocks[index]->next_edge_ps();
            for (int camera = 0; camera < 4; camera++)
                if (clocks[index] == camera_clocks[camera].get())
                    owner[index] = camera;
        }
        while (scheduler.now_ps < until_ps) {
            uint64_t now = *std::min_element(next.begin(), next.end());
            scheduler.now_ps = now;
            bool memory_rise = false, memory_fall = false, camera_rise = false;
            for (size_t index = 0; index < clocks.size(); index++) {
                if (next[index] != now)
                    continue;
                Clock& clock = *clocks[index];
                clock.half_index++;
                clock.level = !clock.level;
                next[index] = clock.next_edge_ps();
                if (owner[index] < 0) {
                    memory_rise = clock.level;
                    memory_fall = !clock.level;
                    continue;
                }
                camera_edge(unsigned(owner[index]), clock.level);
                camera_rise |= clock.level;
            }
            if (memory_rise)
                memory_edge();
            else if (memory_fall || camera_rise) {
                dut->clk_mem = clk_mem.level;
                evaluate();
            }
#ifdef TB_TRACE
            if (trace && scheduler.now_ps < trace_until_ps)
                trace->dump(scheduler.now_ps);
#endif
            events(scheduler.now_ps);
        }
    }

    // A falling camera clock is not evaluated alone, because no logic uses that edge. The model must still
    // see the low level before the next rising edge, which a clk_mem edge between them nearly always gives.
    unsigned falls_unseen = 0;

    void evaluate()
    {
        dut->eval();
        falls_unseen = 0;
    }

    void camera_edge(unsigned camera, bool rising)
    {
        CameraPort& port = *cameras[camera];
        unsigned bit = 1u << camera;
        if (!rising) {
            dut->cam_pclk &= ~bit;
            falls_unseen |= bit;
            return;
        }
        if (falls_unseen & bit)
            evaluate();
        if (!port.link_up) {
            port.tick_hidden(scheduler.now_ps);
            if (!scenario.noisy_drop)
                return;
            // clock running through the drop with noise on data and syncs
            dut->cam_data_rise = uint32_t(put_field(dut->cam_data_rise, 8 * camera, 8, random.below(256)));
            dut->cam_data_fall = uint32_t(put_field(dut->cam_data_fall, 8 * camera, 8, random.below(256)));
            dut->cam_hsync_rise = uint8_t(put_field(dut->cam_hsync_rise, camera, 1, random.below(2)));
            dut->cam_hsync_fall = uint8_t(put_field(dut->cam_hsync_fall, camera, 1, random.below(2)));
            dut->cam_vsync_rise = uint8_t(put_field(dut->cam_vsync_rise, camera, 1, random.chance(5)));
            dut->cam_vsync_fall = uint8_t(put_field(dut->cam_vsync_fall, camera, 1, random.chance(5)));
            dut->cam_pclk |= bit;
            return;
        }
        CameraPort::Sample sample;
        if (camera != 0 || !scenario.hold_clocks || !held(port, sample))
            sample = port.rising_edge(scheduler.now_ps);
        dut->cam_data_rise = uint32_t(put_field(dut->cam_data_rise, 8 * camera, 8, sample.data_rise));
        dut->cam_data_fall = uint32_t(put_field(dut->cam_data_fall, 8 * camera, 8, sample.data_fall));
        dut->cam_hsync_rise = uint8_t(put_field(dut->cam_hsync_rise, camera, 1, sample.hsync_rise));
        dut->cam_hsync_fall = uint8_t(put_field(dut->cam_hsync_fall, camera, 1, sample.hsync_fall));
        dut->cam_vsync_rise = uint8_t(put_field(dut->cam_vsync_rise, camera, 1, sample.vsync_rise));
        dut->cam_vsync_fall = uint8_t(put_field(dut->cam_vsync_fall, camera, 1, sample.vsync_fall));
        dut->cam_pclk |= bit;
    }

    // the camera idles before one of its lines and later skips as many clocks of its blanking, so only
    // that line and the ones after it come late
    unsigned hold_left = 0;
    bool hold_started = false;
    bool hold_repaid = false;

    bool held(CameraPort& port, CameraPort::Sample& sample)
    {
        const CameraFormat& format = port.format;
        uint64_t offset = port.byte_count % port.frame_clocks();
        uint64_t line_start = uint64_t(format.first_active_line + scenario.hold_line) * format.line_clocks;
        uint64_t blank_start = uint64_t(format.first_active_line + format.height + 1) * format.line_clocks;
        if (!hold_started && port.current_frame() == scenario.hold_frame && offset == line_start) {
            hold_started = true;
            hold_left = scenario.hold_clocks;
            disturbed[0].push_back({scheduler.now_ps, scheduler.now_ps});
            std::printf("  camera 0 frame %lu: line %u held back by %u byte clocks at %.3f ms\n",
                        (unsigned long)scenario.hold_frame, scenario.hold_line, scenario.hold_clocks,
                        scheduler.now_ps * 1e-9);
        }
        if (hold_left) {
            hold_left--;
            CameraPort::Pins idle{0x00, port.hsync_low, port.vsync_low};
            CameraPort::Pins noise{uint8_t(random.next()), random.chance(50), random.chance(50)};
            CameraPort::Pins rise = port.falling_edge ? noise : idle;
            CameraPort::Pins fall = port.falling_edge ? idle : noise;
            sample = {rise.data, fall.data, rise.hsync, fall.hsync, rise.vsync, fall.vsync};
            return true;
        }
        if (hold_started && !hold_repaid && offset == blank_start) {
            hold_repaid = true;
            port.byte_count += scenario.hold_clocks;
        }
        return false;
    }

    // scenario events on the time line
    bool drop_started = false;
    bool drop_ended = false;
    uint64_t drop_end_ps = 0;
    uint64_t relink_ps = 0;
    bool camera_reset_done = false;
    int camera_resets = 0;
    std::vector<uint64_t> camera_releases;
    bool memory_reset_done = false;
    uint64_t memory_reset_end_ps = 0;

    void events(uint64_t now)
    {
        if (scenario.drop_camera >= 0) {
            CameraPort& port = *cameras[scenario.drop_camera];
            unsigned line = port.current_line();
            unsigned gap_line = port.format.first_active_line + scenario.drop_after_line;
            if (!drop_started && port.current_frame() >= scenario.drop_at_frame && line == gap_line &&
                (port.byte_count % port.format.line_clocks) == port.format.hsync_start + 2 * WIDTH + 20) {
                drop_started = true;
                port.link_up = false;
                drop_end_ps = now + scenario.drop_length_ps;
                disturbed[scenario.drop_camera].push_back({now - FRAME_PERIOD * MEM_PS, drop_end_ps});
                std::printf("  camera %d link down at %.3f ms in the gap after line %u\n", scenario.drop_camera,
                            now * 1e-9, scenario.drop_after_line);
            }
            if (drop_started && !drop_ended && now >= drop_end_ps) {
                drop_ended = true;
                port.link_up = true;
                relink_ps = now;
                std::printf("  camera %d link up at %.3f ms, line %u\n", scenario.drop_camera, now * 1e-9,
                            port.current_line());
            }
        }
        if (scenario.reset_camera >= 0 && camera_resets < scenario.reset_camera_count &&
            now >= scenario.reset_camera_at_ps + uint64_t(camera_resets) * scenario.reset_camera_spacing_ps) {
            camera_reset_done = true;
            camera_resets++;
            unsigned camera = unsigned(scenario.reset_camera);
            camera_reset |= 1u << camera;
            uint64_t end = now + scenario.reset_camera_length_ps;
            disturbed[camera].push_back({now, end + FRAME_PERIOD * MEM_PS / 8});
            camera_reset_end_ps = end;
            std::printf("  camera %u reset at %.3f ms for %.0f us, line %u\n", camera, now * 1e-9,
                        scenario.reset_camera_length_ps * 1e-6, cameras[camera]->current_line());
        }
        if (camera_reset_done && camera_reset && now >= camera_reset_end_ps) {
            camera_reset = 0;
            camera_releases.push_back(now);
        }
        if (!scenario.release_leads.empty())
            lead_sweep(now);
        for (unsigned camera = 0; camera < 4; camera++)
            if ((scenario.relinked >> camera) & 1u)
                relink(camera, now);
        if (scenario.config_write_ps && !config_written && now >= scenario.config_write_ps &&
            cameras[0]->current_line() == 40) {
            config_written = true;
            config_write_at_ps = now;
            // the frame in progress and the next one may be shown or lost
            optional[0].insert(cameras[0]->current_frame());
            optional[0].insert(cameras[0]->current_frame() + 1);
            std::printf("  camera 0 CAM_CONFIG written at %.3f ms, line 40: vsync_low %d, enable 1\n", now * 1e-9,
                        int(cameras[0]->vsync_low));
        }
        if (scenario.reset_memory && !memory_reset_done && now >= scenario.reset_memory_at_ps) {
            memory_reset_done = true;
            reset = true;
            memory_reset_end_ps = now + 2000000;
            abandoned.insert(current_output_frame);
            for (unsigned camera = 0; camera < 4; camera++)
                disturbed[camera].push_back({now - FRAME_PERIOD * MEM_PS, memory_reset_end_ps + INIT_CYCLES * MEM_PS});
            std::printf("  clk_mem reset at %.3f ms for 2 us\n", now * 1e-9);
        }
        if (memory_reset_done && reset && now >= memory_reset_end_ps && memory_reset_end_ps) {
            reset = false;
            memory_reset_end_ps = 0;
            first_cycle_after_reset = true;
        }
    }
    uint64_t camera_reset_end_ps = 0;
    bool config_written = false;
    uint64_t config_write_at_ps = 0;

    // camera 0 resets of the lead sweep, each released a set number of edges before a VSYNC
    struct LeadRelease {
        unsigned lead;
        uint64_t frame;
        uint64_t release_ps;
    };
    std::vector<LeadRelease> lead_releases;
    bool lead_in_reset = false;
    uint64_t lead_reset_ps = 0;
    uint64_t lead_armed_frame = 0;

    void lead_sweep(uint64_t now)
    {
        CameraPort& port = *cameras[0];
        size_t index = lead_releases.size();
        if (index == scenario.release_leads.size() || now < scenario.reset_camera_at_ps)
            return;
        unsigned lead = scenario.release_leads[index];
        uint64_t length = index % 2 && scenario.reset_camera_long_ps ? scenario.reset_camera_long_ps
                                                                      : scenario.reset_camera_length_ps;
        uint64_t hold = length * camera_clocks[0]->frequency_hz / 1000000000000ull;
        if (!lead_in_reset) {
            if (port.current_frame() < lead_armed_frame || (port.byte_count + lead + hold) % port.frame_clocks())
                return;
            lead_in_reset = true;
            lead_reset_ps = now;
            camera_reset |= 1u;
            dut->cam_reset |= 1u;
            return;
        }
        if ((port.byte_count + lead) % port.frame_clocks())
            return;
        // the next rising edge is the first out of reset, and lead edges later comes the first VSYNC byte
        lead_in_reset = false;
        camera_reset &= ~1u;
        dut->cam_reset &= ~1u;
        uint64_t frame = (port.byte_count + lead) / port.frame_clocks();
        lead_releases.push_back({lead, frame, now});
        disturbed[0].push_back({lead_reset_ps, now});
        lead_armed_frame = frame + 2;
        std::printf("  camera 0 reset at %.3f ms for %.1f us, released at lead %u to the VSYNC of its frame %lu\n",
                    lead_reset_ps * 1e-9, (now - lead_reset_ps) * 1e-6, lead, (unsigned long)frame);
    }

    // link losses of the relink scenario
    struct Relink {
        bool lost = false;
        bool back = false;
        uint64_t loss_ps = 0;
        uint64_t return_ps = 0;
        uint64_t vsync_ps = 0;
        uint64_t frame = 0;
    };
    Relink relinks[4];

    void relink(unsigned camera, uint64_t now)
    {
        CameraPort& port = *cameras[camera];
        Relink& state = relinks[camera];
        bool stopped = (scenario.clock_stopped >> camera) & 1u;
        if (!state.lost) {
            uint64_t offset = last_active_clock(port.format) + scenario.relink_blank[camera];
            if (port.current_frame() != PLACED_FRAME || port.byte_count % port.frame_clocks() != offset)
                return;
            state.lost = true;
            state.loss_ps = now;
            state.vsync_ps =
                boundary_edge_ps(scenario.placed_boundary) - uint64_t(scenario.relink_lead[camera] * MEM_PS);

            // the frame timing starts afresh, the first VSYNC at the planned time
            if (scenario.relink_line_clocks[camera])
                port.format.line_clocks = scenario.relink_line_clocks[camera];
            uint64_t frequency = camera_clocks[camera]->frequency_hz;
            uint64_t edges =
                uint64_t((unsigned __int128)(state.vsync_ps - now) * frequency / 1000000000000ull);
            check.expect(edges < port.frame_clocks(), "camera %u: next VSYNC %lu byte clocks after the loss, past a "
                         "whole frame", camera, (unsigned long)edges);
            state.frame = PLACED_FRAME + 3;
            port.byte_count = state.frame * port.frame_clocks() - edges;
            disturbed[camera].push_back({now, state.vsync_ps - MEM_PS});

            if (stopped) {
                port.link_up = false;
                state.return_ps = state.vsync_ps - uint64_t(2 * port.format.line_clocks) * 1000000000000ull /
                                                        frequency;
            } else {
                port.lock_lost = true;
                state.return_ps = now + scenario.lock_low_ps[camera];
            }
            std::printf("  camera %u %s at %.3f ms, %u byte clocks after the last byte of frame %lu\n", camera,
                        stopped ? "pixel clock stopped" : "LOCK low", now * 1e-9, scenario.relink_blank[camera],
                        (unsigned long)PLACED_FRAME);
            return;
        }
        if (!state.back && now >= state.return_ps) {
            state.back = true;
            port.link_up = true;
            port.lock_lost = false;
            std::printf("  camera %u %s at %.3f ms, %u byte clocks a line, frame %lu due at %.3f ms\n", camera,
                        stopped ? "pixel clock running" : "LOCK high", now * 1e-9, port.format.line_clocks,
                        (unsigned long)state.frame, state.vsync_ps * 1e-9);
        }
    }

    bool first_cycle_after_reset = false;
    bool in_reset_seen = false;

    void memory_edge()
    {
        Vsvm_memory& top = *dut;
        unsigned ready = top.refill_request_ready;
        unsigned valid = top.refill_request_valid;
        bool was_reset = top.reset;

        // ports refuse transfers while the memory side is in reset
        if (was_reset && in_reset_seen)
            check.expect(ready == 0, "cycle %lu: refill_request_ready %x during reset", cycle, ready);
        in_reset_seen = was_reset;
        check.expect((ready & ~valid) == 0, "cycle %lu: refill_request_ready %x without valid %x", cycle, ready, valid);

        // accepted requests
        for (int view = 0; view < 2; view++)
            for (int channel = 0; channel < 2; channel++) {
                unsigned bit = 1u << (view * 2 + channel);
                ViewPort& port = views[view];
                if (!(valid & bit) || !(ready & bit) || was_reset)
                    continue;
                check.expect(port.outstanding[channel].size() < size_t(OUTSTANDING),
                             "cycle %lu: view %d channel %d accepted a request with %zu outstanding", cycle, view,
                             channel, port.outstanding[channel].size());
                Request request;
                request.address = port.offered[channel];
                request.view = view;
                request.output_frame = current_output_frame;
                port.outstanding[channel].push_back(request);
                port.holding[channel] = false;
            }

        // each event is a single-cycle pulse, never a level
        unsigned events = unsigned(top.frame_valid_event) | unsigned(top.frame_invalid_event) << 4 |
                          unsigned(top.camera_dropped_event) << 8;
        check.expect((events & events_previous) == 0, "cycle %lu: event outputs %03x high for a second cycle", cycle,
                     events & events_previous);
        events_previous = events;
        for (unsigned camera = 0; camera < 4; camera++) {
            if (was_reset) {
                frames_valid[camera] = frames_invalid[camera] = dropped[camera] = 0;
                continue;
            }
            if ((top.frame_valid_event >> camera) & 1u)
                publish(camera);
            frames_valid[camera] += (top.frame_valid_event >> camera) & 1u;
            frames_invalid[camera] += (top.frame_invalid_event >> camera) & 1u;
            dropped[camera] += (top.camera_dropped_event >> camera) & 1u;
        }

        top.clk_mem = 1;
        evaluate();
        cycle++;

        unsigned link = top.link_up;
        for (unsigned camera = 0; camera < 4; camera++)
            if (((link ^ link_previous) >> camera) & 1u)
                link_changes[camera].push_back({scheduler.now_ps, bool((link >> camera) & 1u)});
        link_previous = link;

        // the controller restarts its power-up sequence, the device keeps its rows and contents
        if (was_reset && memory_reset_done)
            for (auto& device : sdram)
                device->controller_reset();

        // SDRAM pins registered at this edge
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
            dq_in[channel] = sdram[channel]->clock(pins);
        }

        // responses
        unsigned response_valid = top.refill_response_valid;
        unsigned response_last = top.refill_response_last;
        for (int view = 0; view < 2; view++)
            for (int channel = 0; channel < 2; channel++) {
                int index = view * 2 + channel;
                if (!((response_valid >> index) & 1u))
                    continue;
                ViewPort& port = views[view];
                if (!check.expect(!port.outstanding[channel].empty() && !was_reset && !top.reset,
                                  "cycle %lu: view %d channel %d response word with no request outstanding", cycle,
                                  view, channel))
                    continue;
                Request& request = port.outstanding[channel].front();
                uint32_t word = uint32_t(get_bits(top.refill_response_data.data(), 32 * index, 32));
                request.words.push_back(word);
                bool last = (response_last >> index) & 1u;
                check.expect(last == (request.words.size() == 16),
                             "cycle %lu: view %d channel %d last %d on word %zu", cycle, view, channel, int(last),
                             request.words.size());
                if (request.words.size() == 16 || last) {
                    finish_request(request);
                    port.outstanding[channel].pop_front();
                }
            }

        frame_control();

        if (top.reset) {
            for (auto& port : views)
                for (int channel = 0; channel < 2; channel++) {
                    port.outstanding[channel].clear();
                    port.plan[channel].clear();
                    port.holding[channel] = false;
                }
            waiting_go = false;
        }

        // the inputs settle at the next evaluation, at the latest with the falling clk_mem edge
        drive_inputs();
    }

    // a published frame is the newest one whose last byte the camera has sent
    void publish(unsigned camera)
    {
        const CameraFrameRecord* newest = nullptr;
        for (auto& record : cameras[camera]->frames)
            if (record.ended && record.end_ps < scheduler.now_ps)
                newest = &record;
        if (newest)
            published[camera][newest->frame] = scheduler.now_ps;
    }

    void finish_request(const Request& request)
    {
        blocks_read++;
        const BlockAddress& address = request.address;
        Location location = block_location(address.camera, address.slot, address.block_x, address.block_y);
        for (int index = 0; index < 16; index++) {
            uint32_t stored = sdram[address.channel()]->peek(location.bank, location.row, location.column + index);
            check.expect(stored == request.words[index],
                         "block (%u,%u) of camera %u slot %u word %d: response %08x, SDRAM holds %08x at bank %u row "
                         "%u column %u (memory map)",
                         address.block_x, address.block_y, address.camera, address.slot, index, request.words[index],
                         stored, location.bank, location.row, location.column + index);
        }
        if (!((shown >> address.camera) & 1u))
            return;
        // which camera frame the block came from
        const CameraPort& port = *cameras[address.camera];
        int64_t match = -1;
        for (auto& record : port.frames) {
            bool equal = true;
            for (int index = 0; index < 16 && equal; index++)
                equal = request.words[index] == hashed_camera_word(address.camera, record.frame,
                                                                   address.block_y * 4 + index / 4,
                                                                   address.block_x * 4 + index % 4);
            if (equal) {
                match = int64_t(record.frame);
                break;
            }
        }
        if (!check.expect(match >= 0, "output frame %lu: block (%u,%u) of camera %u slot %u matches no camera frame",
                          request.output_frame, address.block_x, address.block_y, address.camera, address.slot))
            return;
        seen[request.output_frame][address.camera].insert(uint64_t(match));
    }

    void frame_control()
    {
        Vsvm_memory& top = *dut;
        unsigned flush = top.cache_flush;
        if (flush) {
            check.expect(flush == 3, "cycle %lu: cache_flush %x, not on both views together", cycle, flush);
            check.expect(waiting_go, "cycle %lu: cache_flush with no boundary pending", cycle);
            for (int view = 0; view < 2; view++) {
                ViewPort& port = views[view];
                bool idle = port.outstanding[0].empty() && port.outstanding[1].empty() && !port.holding[0] &&
                            !port.holding[1];
                check.expect(idle, "cycle %lu: cache_flush to view %d while it is not idle", cycle, view);
                port.flush_countdown = port.flush_latency;
            }
        }
        unsigned slots = top.locked_slot;
        unsigned shown_now = top.camera_shown;
        if (top.frame_go) {
            check.expect(waiting_go && flush_done == 3, "cycle %lu: frame_go before both flushes finished", cycle);
            waiting_go = false;
            flush_done = 0;
            locked = slots;
            shown = shown_now;
            current_output_frame = boundaries;
            locked_at[boundaries] = slots;
            shown_at[boundaries] = shown_now;
            go_delay_ps[boundaries] = scheduler.now_ps - boundary_times[boundaries];
            plan_reads();
        } else if (!top.reset) {
            check.expect(slots == locked && shown_now == shown,
                         "cycle %lu: locked_slot or camera_shown changed outside frame_go", cycle);
        }
        if (top.reset) {
            locked = slots;
            shown = shown_now;
        }
    }

    void plan_reads()
    {
        for (int view = 0; view < 2; view++) {
            ViewPort& port = views[view];
            for (unsigned camera = 0; camera < 4; camera++) {
                if (!((shown >> camera) & 1u))
                    continue;
                for (unsigned by = 0; by < BLOCKS_Y; by++)
                    for (unsigned bx = 0; bx < BLOCKS_X; bx++) {
                        if (view == 1 && !random.chance(15))
                            continue;
                        BlockAddress address;
                        address.camera = camera;
                        address.slot = (locked >> (2 * camera)) & 3u;
                        address.block_x = bx;
                        address.block_y = by;
                        port.plan[address.channel()].push_back(address);
                    }
            }
            port.stop = false;
        }
    }

    void drive_inputs()
    {
        Vsvm_memory& top = *dut;
        top.reset = reset;
        top.cam_reset = camera_reset;
        unsigned lock = 0;
        for (unsigned camera = 0; camera < 4; camera++)
            if (cameras[camera]->link_up && !cameras[camera]->lock_lost)
                lock |= 1u << camera;
        top.cam_lock = lock;
        unsigned config = 0;
        for (unsigned camera = 0; camera < 4; camera++) {
            const CameraPort& port = *cameras[camera];
            unsigned value = (port.falling_edge ? 1u : 0u) | (port.hsync_low ? 2u : 0u) | (port.vsync_low ? 4u : 0u) | 8u;
            if (camera == 0 && scenario.config_write_ps && !config_written)
                value = 0;
            config |= value << (4 * camera);
        }
        top.cam_config = uint16_t(config);
        top.sdram_dq_in = dq_in[0] | uint64_t(dq_in[1]) << 32;

        // frame boundary, one cycle
        uint64_t next_edge = scheduler.now_ps + MEM_PS;
        top.frame_boundary = 0;
        if (next_edge >= next_boundary_ps) {
            next_boundary_ps += OUTPUT_FRAME_PS;
            if (!reset) {
                top.frame_boundary = 1;
                boundaries++;
                boundary_times[boundaries] = next_edge;
                waiting_go = true;
                flush_done = 0;
                for (auto& port : views)
                    port.stop = true;
            }
        }

        // flush answers
        unsigned done = 0;
        for (int view = 0; view < 2; view++) {
            ViewPort& port = views[view];
            if (port.flush_countdown > 0 && --port.flush_countdown == 0) {
                done |= 1u << view;
                flush_done |= 1u << view;
                port.flush_countdown = -1;
            }
        }
        top.cache_flush_done = done;

        // requests
        unsigned valid = 0;
        std::vector<uint32_t> address_words(3, 0);
        for (int view = 0; view < 2; view++) {
            ViewPort& port = views[view];
            for (int channel = 0; channel < 2; channel++) {
                if (!port.holding[channel] && !reset) {
                    if (!port.plan[channel].empty() && !(port.stop && !port.flood)) {
                        port.offered[channel] = port.plan[channel].front();
                        port.plan[channel].pop_front();
                        port.holding[channel] = random.chance(view ? 60 : 90);
                        if (!port.holding[channel])
                            port.plan[channel].push_front(port.offered[channel]);
                    } else if (port.flood && !port.stop && shown) {
                        BlockAddress address;
                        do
                            address.camera = random.below(4);
                        while (!((shown >> address.camera) & 1u));
                        address.slot = (locked >> (2 * address.camera)) & 3u;
                        address.block_y = random.below(BLOCKS_Y);
                        address.block_x = random.below(BLOCKS_X / 2) * 2 + ((address.block_y + channel) & 1u);
                        port.offered[channel] = address;
                        port.holding[channel] = true;
                    }
                    if (port.stop && !port.flood)
                        port.plan[channel].clear();
                }
                if (port.holding[channel]) {
                    valid |= 1u << (view * 2 + channel);
                    set_bits(address_words.data(), 20 * (view * 2 + channel), 20, port.offered[channel].pack());
                }
            }
        }
        if (first_cycle_after_reset) {
            // an access in the first cycle after reset ends
            BlockAddress address;
            address.block_x = 1;
            views[0].offered[1] = address;
            views[0].holding[1] = true;
            valid |= 1u << 1;
            set_bits(address_words.data(), 20, 20, address.pack());
            first_cycle_after_reset = false;
            std::printf("  refill request offered in the first cycle after reset\n");
        }
        top.refill_request_valid = valid;
        for (int index = 0; index < 3; index++)
            top.refill_request_address.data()[index] = address_words[index];
        unsigned idle = 0;
        for (int view = 0; view < 2; view++) {
            ViewPort& port = views[view];
            bool quiet = port.outstanding[0].empty() && port.outstanding[1].empty() && !port.holding[0] &&
                         !port.holding[1] && (port.stop || (port.plan[0].empty() && port.plan[1].empty()));
            if (quiet)
                idle |= 1u << view;
        }
        top.cache_idle = idle;
    }

    // the camera's period from its last two VSYNCs before the time, as the link monitor measures it
    double period_cycles(unsigned camera, uint64_t time_ps) const
    {
        const CameraPort& port = *cameras[camera];
        const std::vector<CameraFrameRecord>& frames = port.frames;
        size_t index = 1;
        while (index + 1 < frames.size() && frames[index + 1].vsync_ps < time_ps)
            index++;
        if (index < frames.size())
            return double(frames[index].vsync_ps - frames[index - 1].vsync_ps) / MEM_PS;
        return double(port.frame_clocks()) * 1e12 / double(camera_clocks[camera]->frequency_hz) / MEM_PS;
    }

    uint64_t fresh_limit_ps(unsigned camera, uint64_t time_ps) const
    {
        return uint64_t((period_cycles(camera, time_ps) + GUARD + CROSSING_CYCLES) * MEM_PS);
    }

    // output frame k must show, per camera, the newest complete frame that ended within one camera period
    void judge()
    {
        for (auto& [frame, boundary_ps_value] : boundary_times) {
            if (!shown_at.count(frame)) {
                check.fail("output frame %lu: no frame_go after the boundary", frame);
                continue;
            }
            if (frame >= boundaries || abandoned.count(frame))
                continue;
            unsigned shown_mask = shown_at[frame];
            for (unsigned camera = 0; camera < 4; camera++) {
                const CameraPort& port = *cameras[camera];
                const CameraFrameRecord* newest = nullptr;
                const CameraFrameRecord* previous = nullptr;
                for (auto& record : port.frames) {
                    if (!record.ended || !record.link_whole || record.end_ps >= boundary_ps_value ||
                        spoiled[camera].count(record.frame))
                        continue;
                    if (record.vsync_ps < ready_ps || disturbed_during(camera, record.vsync_ps, record.end_ps) ||
                        optional[camera].count(record.frame))
                        continue;
                    previous = newest;
                    newest = &record;
                }
                bool shown_camera = (shown_mask >> camera) & 1u;
                auto& frames_seen = seen[frame][camera];
                if (shown_camera) {
                    if (!check.expect(frames_seen.size() == 1,
                                      "output frame %lu camera %u: blocks from %zu camera frames (spliced or unread)",
                                      frame, camera, frames_seen.size()))
                        continue;
                    uint64_t used = *frames_seen.begin();
                    const CameraFrameRecord* record = port.record(used);
                    if (!check.expect(record && record->ended && record->end_ps < boundary_ps_value,
                                      "output frame %lu camera %u: camera frame %lu had not ended at the boundary",
                                      frame, camera, used))
                        continue;
                    uint64_t age = boundary_ps_value - record->end_ps;
                    check.expect(age <= fresh_limit_ps(camera, boundary_ps_value),
                                 "output frame %lu camera %u: camera frame %lu ended %.1f us before the boundary, "
                                 "over its period and the guard",
                                 frame, camera, used, age * 1e-6);
                    bool newest_ok = newest && used == newest->frame;
                    bool late_ok = newest && previous && used == previous->frame &&
                                   boundary_ps_value - newest->end_ps < COMPLETION_MARGIN_PS;
                    bool optional_ok = optional[camera].count(used) && (!newest || used > newest->frame);
                    check.expect(newest_ok || late_ok || optional_ok || !newest,
                                 "output frame %lu camera %u: shows camera frame %lu, newest complete frame is %lu",
                                 frame, camera, used, newest ? newest->frame : 0);
                    check.expect(record->link_whole, "output frame %lu camera %u: camera frame %lu was cut by a link drop",
                                 frame, camera, used);
                } else if (newest && port.link_up && !disturbed_during(camera, newest->end_ps, boundary_ps_value)) {
                    uint64_t age = boundary_ps_value - newest->end_ps;
                    bool fresh = age + COMPLETION_MARGIN_PS < fresh_limit_ps(camera, boundary_ps_value) &&
                                 age > COMPLETION_MARGIN_PS;
                    check.expect(!fresh,
                                 "output frame %lu camera %u: dropped although camera frame %lu ended %.1f us before "
                                 "the boundary",
                                 frame, camera, newest->frame, age * 1e-6);
                }
            }
        }
    }

    // A camera must be shown at a boundary while its link is up and its newest valid frame ended no more than
    // its own period plus GUARD cycles before it, and dropped once that frame is older or the link is down.
    // Frames count from the one whose VSYNC last brought the link up, and the top of the link window stands
    // in for the period until two VSYNCs have come since.
    void judge_freshness()
    {
        for (unsigned camera = 0; camera < 4; camera++) {
            const CameraPort& port = *cameras[camera];
            const std::vector<LinkChange>& changes = link_changes[camera];

            // every rise with a VSYNC, and no fall but the scenario's own
            unsigned falls = 0;
            std::string rises;
            for (auto& change : changes) {
                if (!change.up) {
                    falls++;
                    continue;
                }
                const CameraFrameRecord* raising = nullptr;
                for (auto& record : port.frames)
                    if (record.vsync_ps <= change.time_ps)
                        raising = &record;
                check.expect(raising && change.time_ps - raising->vsync_ps < 2000000,
                             "camera %u: link up at %.3f ms, not within 2 us of a VSYNC", camera,
                             change.time_ps * 1e-9);
                char text[24];
                std::snprintf(text, sizeof text, "%s%.3f", rises.empty() ? "" : " and ", change.time_ps * 1e-9);
                rises += text;
            }
            unsigned expected_falls = (scenario.relinked >> camera) & 1u;
            check.expect(falls == expected_falls, "camera %u: link lost %u times after it came up, %u expected",
                         camera, falls, expected_falls);

            unsigned judged = 0, waited = 0;
            uint64_t counted_rise = 0;
            bool shown_since = false;
            double oldest_shown = 0, youngest_dropped = 1e18;
            for (auto& [boundary, time] : boundary_times) {
                if (!shown_at.count(boundary))
                    continue;
                bool shown = (shown_at[boundary] >> camera) & 1u;

                // the link as the boundary edge samples it
                bool up = false;
                uint64_t rise = 0;
                for (auto& change : changes)
                    if (change.time_ps < time) {
                        up = change.up;
                        rise = up ? change.time_ps : 0;
                    }
                if (!up) {
                    check.expect(!shown, "camera %u shown at boundary %lu (%.1f us) while its link was down", camera,
                                 boundary, time * 1e-6);
                    continue;
                }

                // recovery within two output frames of each rise
                if (rise != counted_rise) {
                    if (counted_rise)
                        check.expect(shown_since && waited <= 2,
                                     "camera %u: first shown %u boundaries after the link came up at %.3f ms",
                                     camera, waited, counted_rise * 1e-9);
                    counted_rise = rise;
                    waited = 0;
                    shown_since = false;
                }
                if (!shown_since)
                    waited++;
                shown_since |= shown;

                // the newest valid frame since the rise, and the newest that surely completed before the boundary
                const CameraFrameRecord* first = nullptr;
                for (auto& record : port.frames)
                    if (record.vsync_ps <= rise)
                        first = &record;
                if (!first)
                    continue;
                const CameraFrameRecord* newest = nullptr;
                const CameraFrameRecord* arrived = nullptr;
                unsigned vsyncs = 0;
                for (auto& record : port.frames) {
                    if (record.frame < first->frame)
                        continue;
                    vsyncs += record.vsync_ps < time;
                    if (!record.ended || record.end_ps >= time || spoiled[camera].count(record.frame))
                        continue;
                    newest = &record;
                    if (time - record.end_ps >= uint64_t(CROSSING_CYCLES) * MEM_PS)
                        arrived = &record;
                }
                if (!newest) {
                    check.expect(!shown,
                                 "camera %u shown at boundary %lu (%.1f us) before its first complete frame since "
                                 "the link came up at %.3f ms",
                                 camera, boundary, time * 1e-6, rise * 1e-9);
                    continue;
                }
                judged++;
                double period = vsyncs >= 2 ? period_cycles(camera, time) : WINDOW_TOP;
                double limit = period + GUARD;
                double age = double(time - newest->end_ps) / MEM_PS;
                if (arrived) {
                    double settled = double(time - arrived->end_ps) / MEM_PS;
                    if (settled <= limit - CROSSING_CYCLES)
                        check.expect(shown,
                                     "camera %u dropped at boundary %lu (%.1f us), newest frame %lu ended %.0f cycles "
                                     "before, period %.0f",
                                     camera, boundary, time * 1e-6, arrived->frame, settled, period);
                }
                if (age > limit + CROSSING_CYCLES)
                    check.expect(!shown,
                                 "camera %u shown at boundary %lu (%.1f us), newest frame %lu ended %.0f cycles "
                                 "before, over its period %.0f and the guard of %d",
                                 camera, boundary, time * 1e-6, newest->frame, age, period, GUARD);
                if (shown)
                    oldest_shown = std::max(oldest_shown, age);
                else
                    youngest_dropped = std::min(youngest_dropped, age);
            }
            check.expect(counted_rise && shown_since && waited <= 2,
                         "camera %u: first shown %u boundaries after the link came up at %.3f ms", camera, waited,
                         counted_rise * 1e-9);
            char dropped_text[48] = "none dropped";
            if (youngest_dropped < 1e18)
                std::snprintf(dropped_text, sizeof dropped_text, "dropped from %.0f", youngest_dropped);
            std::printf("  camera %u: period %.1f cycles, link up at %s ms, %u boundaries judged, shown up to %.0f "
                        "cycles old, %s\n",
                        camera, period_cycles(camera, UINT64_MAX), rises.empty() ? "no" : rises.c_str(), judged,
                        oldest_shown, dropped_text);
        }
    }

    uint32_t counter(const VlWide<4>& value, unsigned camera) const { return value[camera]; }
};

Scenario pick(const std::string& name)
{
    Scenario scenario;
    scenario.name = name;
#ifdef MEMORY_FULL_SIZE
    if (name == "whole-lines" || name == "held-line") {
        // camera 0 alone from 0.6 ms before its first VSYNC to just after its third, so that frame 2, two
        // measured periods and the boundary after frame 2 are judged
        scenario.frames = 2;
        scenario.cameras = 1;
        scenario.directed = 1;
        scenario.whole_frames = true;
        scenario.format = {1280, 800, 2880, 833, 1, 8, 160, 0};
        scenario.ppm[0] = 0;
        scenario.first_vsync_ps = 600000000;
        scenario.judge_after_ps = 1600000000;
        scenario.end_ps = 2 * OUTPUT_FRAME_PS + 850000000;
        if (name == "held-line") {
            // line 400 of frame 2 three line periods late, the frame period unchanged
            scenario.format.tail_clocks = 960;
            scenario.hold_frame = 2;
            scenario.hold_line = 400;
            scenario.hold_clocks = 3 * 2880;
        }
        return scenario;
    }
    std::fprintf(stderr, "scenario %s is not one of the full-size build\n", name.c_str());
    std::exit(2);
#endif
    if (name == "steady") {
        scenario.frames = 12;
    } else if (name == "flood") {
        scenario.frames = 8;
        scenario.flood = true;
    } else if (name == "splice") {
        // link lost in a line gap, back after the next VSYNC in the middle of a frame
        scenario.frames = 12;
        scenario.drop_camera = 2;
        scenario.drop_after_line = 56;
        scenario.drop_length_ps = 256000000;
    } else if (name == "splice-short") {
        scenario.frames = 10;
        scenario.drop_camera = 0;
        scenario.drop_after_line = 30;
        scenario.drop_length_ps = 64000000;
    } else if (name == "splice-long") {
        scenario.frames = 12;
        scenario.drop_camera = 3;
        scenario.drop_after_line = 70;
        scenario.drop_length_ps = 435000000;
    } else if (name == "splice-noise") {
        scenario.frames = 12;
        scenario.drop_camera = 1;
        scenario.drop_after_line = 56;
        scenario.drop_length_ps = 256000000;
        scenario.noisy_drop = true;
    } else if (name == "camera-reset") {
        scenario.frames = 10;
        scenario.reset_camera = 1;
        scenario.reset_camera_at_ps = 4 * OUTPUT_FRAME_PS + 150000000;
    } else if (name == "camera-reset-phases") {
        // six resets whose phase in the camera frame steps by one stripe, so that the stripe toggles
        // meet the reset in each of their states
        scenario.frames = 18;
        scenario.reset_camera = 1;
        scenario.reset_camera_at_ps = 4 * OUTPUT_FRAME_PS + 150000000;
        scenario.reset_camera_count = 6;
        scenario.reset_camera_spacing_ps = 2 * OUTPUT_FRAME_PS + 20333333;  // and four lines of 366 byte clocks
    } else if (name == "camera-reset-vsync") {
        scenario.reset_camera_at_ps = 4 * OUTPUT_FRAME_PS;
        scenario.reset_camera_length_ps = 20000000;
        scenario.reset_camera_long_ps = 200000000;
        for (unsigned lead = 0; lead <= 12; lead++)
            scenario.release_leads.push_back(lead);
        scenario.directed = 1;
    } else if (name == "polarity-change") {
        // VSYNC active low for one whole line while CAM_CONFIG still says active high
        scenario.frames = 9;
        scenario.config_write_ps = 3 * OUTPUT_FRAME_PS + 300000000;
        scenario.inverted_vsync = true;
        scenario.directed = 1;
    } else if (name == "memory-reset") {
        scenario.frames = 10;
        scenario.flood = true;
        scenario.reset_memory = true;
        scenario.reset_memory_at_ps = 4 * OUTPUT_FRAME_PS + 100000000;
    } else if (name == "fresh-whole" || name == "fresh-invalid-slow" || name == "fresh-invalid-fast") {
        // 84 lines of 368 byte clocks (slow) or 364 (fast), HSYNC over lines 2 to 81
        scenario.frames = 12;
        scenario.placed = true;
        scenario.format = {128, 80, 368, 84, 1, 2, 60, 0};
        scenario.placed_boundary = 4;
        if (name != "fresh-whole") {
            // cameras 0 and 1 spoiled, cameras 2 and 3 run the other way
            unsigned fast = name == "fresh-invalid-fast" ? 0 : 2;
            scenario.placed_boundary = 5;
            scenario.spoiled = 0x3;
            scenario.line_clocks[fast] = scenario.line_clocks[fast + 1] = 364;
        }
    } else if (name == "fresh-relink") {
        // camera 0 of 364 byte clocks a line loses LOCK, camera 1 of 368 loses its pixel clock and comes
        // back with 364, camera 2 of 368 and camera 3 of 364 run undisturbed
        scenario.frames = 12;
        scenario.placed = true;
        scenario.format = {128, 80, 368, 84, 1, 2, 60, 0};
        scenario.placed_boundary = 5;
        scenario.line_clocks[0] = scenario.line_clocks[3] = 364;
        scenario.relinked = 0x3;
        scenario.clock_stopped = 0x2;
        scenario.relink_line_clocks[0] = scenario.relink_line_clocks[1] = 364;
    } else {
        std::fprintf(stderr, "unknown scenario %s\n", name.c_str());
        std::exit(2);
    }
    return scenario;
}

// Drifts and leads of the placed scenarios, drawn from the seed. Each band keeps CROSSING_CYCLES clear
// of the limits it lies between.
void draw_placement(Scenario& scenario, uint64_t seed)
{
    Random random(seed * 7919 + 3);
    for (unsigned camera = 0; camera < 4; camera++) {
        scenario.ppm[camera] = int(random.below(201)) - 100;
        double period = camera_period(scenario, camera);
        double limit = period + GUARD;
        uint64_t placed = scenario.placed_boundary;
        bool spoiled = (scenario.spoiled >> camera) & 1u;
        bool slow = period > BOUNDARY_CYCLES;

        // a frame ends 40 to 180 cycles after the boundary 2 to 4 frames on
        if (scenario.name == "fresh-whole") {
            unsigned frames = 2 + random.below(3);
            double after = 40 + random.below(141);
            scenario.frame_lead[camera] = frames * (period - BOUNDARY_CYCLES) - after;
            scenario.aimed_boundary[camera] = placed + frames;
            scenario.aimed_low[camera] = NOMINAL_LIMIT + CROSSING_CYCLES;
            scenario.aimed_high[camera] = limit - CROSSING_CYCLES;
            continue;
        }
        // the frame before the loss older than the new period plus the guard at the placed boundary, and
        // younger than the top of the link window plus the guard
        if ((scenario.relinked >> camera) & 1u) {
            double relinked = camera_period(scenario, camera, scenario.relink_line_clocks[camera]);
            double low = relinked + GUARD + CROSSING_CYCLES + 8;
            double high = WINDOW_TOP + GUARD - CROSSING_CYCLES - 8;
            scenario.frame_lead[camera] = low + random.below(unsigned(high - low) + 1);
            scenario.aimed_boundary[camera] = placed;
            scenario.aimed_low[camera] = relinked + GUARD + CROSSING_CYCLES;
            scenario.aimed_high[camera] = WINDOW_TOP + GUARD - CROSSING_CYCLES;
            scenario.relink_blank[camera] = 100 + random.below(501);
            scenario.relink_lead[camera] = 1500 + random.below(38501);
            scenario.lock_low_ps[camera] = uint64_t(1000 + random.below(4001)) * 1000;
            continue;
        }

        scenario.aimed_boundary[camera] = placed + 1;
        if (!spoiled) {
            scenario.frame_lead[camera] = random.below(unsigned(BOUNDARY_CYCLES));
            scenario.aimed_boundary[camera] = 0;
        } else if (slow && camera == 0) {
            // older than the nominal limit, within its own
            scenario.frame_lead[camera] = 150 + random.below(181);
            scenario.aimed_low[camera] = NOMINAL_LIMIT + CROSSING_CYCLES;
            scenario.aimed_high[camera] = limit - CROSSING_CYCLES;
        } else if (slow) {
            // older than its own limit, within the window top plus the guard
            double low = limit + CROSSING_CYCLES + 8 - BOUNDARY_CYCLES;
            double high = WINDOW_TOP + GUARD - 8 - BOUNDARY_CYCLES;
            scenario.frame_lead[camera] = low + random.below(unsigned(high - low) + 1);
            scenario.aimed_low[camera] = limit + CROSSING_CYCLES;
            scenario.aimed_high[camera] = WINDOW_TOP + GUARD;
        } else if (camera == 0) {
            // older than its own limit, within the nominal one
            scenario.frame_lead[camera] = 30 + random.below(41);
            scenario.aimed_low[camera] = limit + CROSSING_CYCLES;
            scenario.aimed_high[camera] = NOMINAL_LIMIT;
        } else {
            // older than its period, within its limit, at the placed boundary itself
            scenario.frame_lead[camera] = period + 4 + random.below(GUARD - CROSSING_CYCLES - 8);
            scenario.aimed_boundary[camera] = placed;
            scenario.aimed_low[camera] = period;
            scenario.aimed_high[camera] = limit - CROSSING_CYCLES;
        }
    }
}

// the first boundary after the frame was published, as 1 shown, 0 dropped, -1 none reached. frame_go
// waits until the locked frame is written, so the boundary must show it.
int shown_after(Bench& bench, unsigned camera, uint64_t frame)
{
    auto published = bench.published[camera].find(frame);
    if (published == bench.published[camera].end())
        return -1;
    for (auto& [output, time] : bench.boundary_times)
        if (time > published->second && bench.shown_at.count(output))
            return int((bench.shown_at[output] >> camera) & 1u);
    return -1;
}

unsigned link_falls(const Bench& bench, unsigned camera, uint64_t from_ps)
{
    unsigned falls = 0;
    for (auto& change : bench.link_changes[camera])
        falls += !change.up && change.time_ps >= from_ps;
    return falls;
}

void expect_published(Bench& bench, unsigned camera, uint64_t frame, const char* what)
{
    Checker& check = bench.check;
    const CameraFrameRecord* record = bench.cameras[camera]->record(frame);
    double vsync_ms = record ? record->vsync_ps * 1e-9 : 0.0;
    if (!check.expect(bench.published[camera].count(frame), "camera %u frame %lu (VSYNC at %.3f ms, %s): not published",
                      camera, (unsigned long)frame, vsync_ms, what))
        return;
    int shown = shown_after(bench, camera, frame);
    check.expect(shown == 1, "camera %u frame %lu (VSYNC at %.3f ms, %s): %s at the first boundary after it",
                 camera, (unsigned long)frame, vsync_ms, what, shown ? "no frame_go" : "dropped");
}

// A relinked camera is never shown with a frame from before its link loss. It is shown from the first
// boundary after the frame that began at the VSYNC raising the link was published, and at every boundary
// after that.
void relink_checks(Bench& bench)
{
    const Scenario& scenario = bench.scenario;
    Checker& check = bench.check;
    for (unsigned camera = 0; camera < 4; camera++) {
        if (!((scenario.relinked >> camera) & 1u))
            continue;
        const Bench::Relink& state = bench.relinks[camera];
        const CameraPort& port = *bench.cameras[camera];
        if (!check.expect(state.lost && state.back, "camera %u: link not lost and restored", camera))
            continue;

        // the link fell with the loss and rose with the first VSYNC after it
        uint64_t fall = 0, rise = 0;
        for (auto& change : bench.link_changes[camera]) {
            if (!change.up && !fall)
                fall = change.time_ps;
            if (change.up && fall && !rise)
                rise = change.time_ps;
        }
        const CameraFrameRecord* old = port.record(PLACED_FRAME);
        const CameraFrameRecord* renewed = port.record(state.frame);
        if (!check.expect(old && old->ended && renewed, "camera %u: frame %lu or %lu not sent", camera,
                          (unsigned long)PLACED_FRAME, (unsigned long)state.frame))
            continue;
        check.expect(fall > old->end_ps && fall >= state.loss_ps && fall < state.loss_ps + 2000000,
                     "camera %u: link fell at %.3f ms, not within 2 us of the loss at %.3f ms", camera, fall * 1e-9,
                     state.loss_ps * 1e-9);
        check.expect(rise >= renewed->vsync_ps && rise < renewed->vsync_ps + 2000000,
                     "camera %u: link up at %.3f ms, not with the VSYNC of frame %lu at %.3f ms", camera, rise * 1e-9,
                     (unsigned long)state.frame, renewed->vsync_ps * 1e-9);

        // at the aimed boundary the link is up again and the new frame still incomplete
        uint64_t aimed = scenario.aimed_boundary[camera];
        if (bench.boundary_times.count(aimed)) {
            uint64_t time = bench.boundary_times[aimed];
            check.expect(rise && rise < time && (!renewed->ended || renewed->end_ps > time),
                         "camera %u: link not up at boundary %lu, or frame %lu complete before it", camera,
                         (unsigned long)aimed, (unsigned long)state.frame);
        }

        // nothing from before the loss once the link has fallen
        auto published = bench.published[camera].find(state.frame);
        uint64_t published_ps = published == bench.published[camera].end() ? UINT64_MAX : published->second;
        uint64_t back_at = 0;
        for (auto& [boundary, time] : bench.boundary_times) {
            if (time <= fall || !bench.shown_at.count(boundary))
                continue;
            bool shown = (bench.shown_at[boundary] >> camera) & 1u;
            if (time > published_ps) {
                back_at = back_at ? back_at : boundary;
                check.expect(shown, "camera %u dropped at boundary %lu (%.1f us), after frame %lu brought it back",
                             camera, (unsigned long)boundary, time * 1e-6, (unsigned long)state.frame);
            }
            if (!shown)
                continue;
            check.expect(time > published_ps,
                         "camera %u shown at boundary %lu (%.1f us) before frame %lu, the first since its link loss, "
                         "was complete",
                         camera, (unsigned long)boundary, time * 1e-6, (unsigned long)state.frame);
            for (uint64_t used : bench.seen[boundary][camera])
                check.expect(used >= state.frame,
                             "camera %u shown at boundary %lu (%.1f us) with frame %lu, which ended before its link "
                             "loss at %.3f ms",
                             camera, (unsigned long)boundary, time * 1e-6, (unsigned long)used,
                             state.loss_ps * 1e-9);
        }
        expect_published(bench, camera, state.frame, "first after the relink");
        std::printf("  camera %u: link down from %.3f to %.3f ms, frame %lu ended %.0f cycles before boundary %lu, "
                    "frame %lu shown from boundary %lu\n",
                    camera, fall * 1e-9, rise * 1e-9, (unsigned long)PLACED_FRAME,
                    bench.boundary_times.count(aimed) ? double(bench.boundary_times[aimed] - old->end_ps) / MEM_PS : 0,
                    (unsigned long)aimed, (unsigned long)state.frame, (unsigned long)back_at);
    }
}

void directed_checks(Bench& bench, uint64_t end_ps)
{
    const Scenario& scenario = bench.scenario;
    Checker& check = bench.check;
    const CameraPort& port = *bench.cameras[0];

    if (scenario.whole_frames && check.expect(!port.frames.empty(), "camera 0 sent no VSYNC")) {
        uint64_t first_vsync = port.frames.front().vsync_ps;
        uint64_t rise = 0;
        for (auto& change : bench.link_changes[0])
            if (change.up) {
                rise = change.time_ps;
                break;
            }
        check.expect(rise && rise < first_vsync + 2000000, "camera 0: link not up at its first VSYNC (%.3f ms)",
                     first_vsync * 1e-9);
        unsigned falls = link_falls(bench, 0, 0);
        uint64_t first_fall = 0;
        for (auto& change : bench.link_changes[0])
            if (!change.up && !first_fall)
                first_fall = change.time_ps;
        check.expect(falls == 0, "camera 0: link lost %u times after it came up, first at %.3f ms", falls,
                     first_fall * 1e-9);
        unsigned judged = 0;
        for (auto& record : port.frames) {
            if (record.frame < 2 || !record.ended || record.end_ps + COMPLETION_MARGIN_PS > end_ps)
                continue;
            judged++;
            if (record.frame == scenario.hold_frame)
                check.expect(!bench.published[0].count(record.frame),
                             "camera 0 frame %lu: published although line %u came %u byte clocks late",
                             (unsigned long)record.frame, scenario.hold_line, scenario.hold_clocks);
            else
                expect_published(bench, 0, record.frame, "whole lines");
        }
        uint32_t invalid = scenario.hold_clocks ? 1 : 0;
        const CameraFrameRecord* third = port.record(3);
        check.expect(judged >= 1 && third && third->vsync_ps + 2000000 < end_ps,
                     "camera 0: frame 2 and the VSYNC after it not reached");
        check.expect(bench.frames_invalid[0] == invalid, "camera 0: %u frames invalid, %u expected",
                     bench.frames_invalid[0], invalid);
        std::printf("  camera 0, %u lines of %u byte clocks: frames judged %u, published %zu, link losses %u\n",
                    port.format.frame_lines, port.format.line_clocks, judged, bench.published[0].size(), falls);
    }

    if (scenario.config_write_ps && check.expect(bench.config_written, "camera 0: CAM_CONFIG never written")) {
        // the VSYNC that applies the setting comes with the frame after the write
        uint64_t applying = port.frames.back().frame;
        for (auto& record : port.frames)
            if (record.vsync_ps > bench.config_write_at_ps) {
                applying = record.frame;
                break;
            }
        const CameraFrameRecord* second = port.record(applying + 1);
        if (check.expect(second, "camera 0: no second VSYNC after the CAM_CONFIG write")) {
            unsigned falls = link_falls(bench, 0, bench.config_write_at_ps);
            check.expect(falls == 0, "camera 0: link lost %u times after the polarity change", falls);
            bool up = false;
            for (auto& change : bench.link_changes[0])
                if (change.time_ps < second->vsync_ps + 2000000)
                    up = change.up;
            check.expect(up, "camera 0: link not up at the second VSYNC after the polarity change (%.3f ms)",
                         second->vsync_ps * 1e-9);
        }
        expect_published(bench, 0, applying + 1, "second after the polarity change");
        expect_published(bench, 0, applying + 2, "third after the polarity change");
        check.expect(bench.frames_invalid[0] <= 1, "camera 0: %u frames invalid, at most the first may be lost",
                     bench.frames_invalid[0]);
    }

    if (scenario.placed) {
        for (unsigned camera = 0; camera < 4; camera++) {
            const CameraPort& placed = *bench.cameras[camera];

            // the set-up reached the aimed age
            uint64_t aimed = scenario.aimed_boundary[camera];
            if (aimed && check.expect(bench.boundary_times.count(aimed), "camera %u: boundary %lu not reached",
                                      camera, (unsigned long)aimed)) {
                uint64_t time = bench.boundary_times[aimed];
                const CameraFrameRecord* newest = nullptr;
                for (auto& record : placed.frames)
                    if (record.ended && record.end_ps < time && !bench.spoiled[camera].count(record.frame))
                        newest = &record;
                double age = newest ? double(time - newest->end_ps) / MEM_PS : 0;
                check.expect(newest && age >= scenario.aimed_low[camera] && age <= scenario.aimed_high[camera],
                             "camera %u: newest frame %.0f cycles old at boundary %lu, outside the aimed %.0f to %.0f",
                             camera, age, (unsigned long)aimed, scenario.aimed_low[camera],
                             scenario.aimed_high[camera]);
                std::printf("  camera %u: newest frame %lu ended %.0f cycles before boundary %lu (aimed %.0f to %.0f)\n",
                            camera, newest ? (unsigned long)newest->frame : 0ul, age, (unsigned long)aimed,
                            scenario.aimed_low[camera], scenario.aimed_high[camera]);
            }
            if ((scenario.spoiled >> camera) & 1u)
                check.expect(!bench.published[camera].count(PLACED_FRAME + 1),
                             "camera %u frame %lu: published although line %u had no HSYNC", camera,
                             (unsigned long)(PLACED_FRAME + 1), placed.blank_line);

            // the crossing tolerance holds for every frame published
            double slowest = 0;
            for (auto& [frame, time] : bench.published[camera]) {
                const CameraFrameRecord* record = placed.record(frame);
                if (!record)
                    continue;
                double delay = (double(time) - double(record->end_ps)) / MEM_PS;
                slowest = std::max(slowest, delay);
                check.expect(delay >= 0 && delay <= CROSSING_CYCLES,
                             "camera %u frame %lu: published %.0f cycles after its last byte, past the %d of the "
                             "crossing tolerance",
                             camera, (unsigned long)frame, delay, CROSSING_CYCLES);
            }
            std::printf("  camera %u: frames published at most %.1f cycles after their last byte\n", camera,
                        slowest);
        }
        relink_checks(bench);
        bench.judge_freshness();
    }

    if (!scenario.release_leads.empty()) {
        check.expect(bench.lead_releases.size() == scenario.release_leads.size(),
                     "camera 0: %zu of %zu resets released", bench.lead_releases.size(), scenario.release_leads.size());
        for (auto& release : bench.lead_releases) {
            char what[64];
            std::snprintf(what, sizeof what, "reset released at lead %u", release.lead);
            expect_published(bench, 0, release.frame, what);
        }
    }
}

}  // namespace

int main(int argc, char** argv)
{
    std::string name = "steady";
    uint64_t seed = 1;
    uint64_t release_gap_ps = 0;
    int release_lead = -1;
    uint64_t camera_reset_ps = 0;
    uint64_t reset_length_ps = 0;
    unsigned line_clocks = 0, frame_lines = 0;
    int tail_clocks = -1, ppm = 0;
    bool ppm_given = false;
    int read_latency = READ_LATENCY;
    for (int index = 1; index < argc; index++) {
        if (!std::strcmp(argv[index], "--seed") && index + 1 < argc)
            seed = std::strtoull(argv[++index], nullptr, 0);
        else if (!std::strcmp(argv[index], "--scenario") && index + 1 < argc)
            name = argv[++index];
        else if (!std::strcmp(argv[index], "--model-read-latency") && index + 1 < argc)
            read_latency = std::atoi(argv[++index]);
        else if (!std::strcmp(argv[index], "--release-gap-ns") && index + 1 < argc)
            release_gap_ps = std::strtoull(argv[++index], nullptr, 0) * 1000;
        else if (!std::strcmp(argv[index], "--release-lead") && index + 1 < argc)
            release_lead = std::atoi(argv[++index]);
        else if (!std::strcmp(argv[index], "--camera-reset-ns") && index + 1 < argc)
            camera_reset_ps = std::strtoull(argv[++index], nullptr, 0) * 1000;
        else if (!std::strcmp(argv[index], "--camera-reset-us") && index + 1 < argc)
            reset_length_ps = std::strtoull(argv[++index], nullptr, 0) * 1000000;
        else if (!std::strcmp(argv[index], "--line-clocks") && index + 1 < argc)
            line_clocks = unsigned(std::atoi(argv[++index]));
        else if (!std::strcmp(argv[index], "--frame-lines") && index + 1 < argc)
            frame_lines = unsigned(std::atoi(argv[++index]));
        else if (!std::strcmp(argv[index], "--tail-clocks") && index + 1 < argc)
            tail_clocks = std::atoi(argv[++index]);
        else if (!std::strcmp(argv[index], "--ppm") && index + 1 < argc) {
            ppm = std::atoi(argv[++index]);
            ppm_given = true;
        } else if (argv[index][0] != '+') {
            std::fprintf(stderr, "unknown option %s\n", argv[index]);
            return 2;
        }
    }
    Scenario scenario = pick(name);
    if (scenario.placed)
        draw_placement(scenario, seed);
    if (release_lead >= 0 && !scenario.release_leads.empty())
        scenario.release_leads = {unsigned(release_lead)};
    if (reset_length_ps)
        scenario.reset_camera_length_ps = scenario.reset_camera_long_ps = reset_length_ps;
    if (camera_reset_ps && scenario.reset_camera >= 0)
        scenario.reset_camera_at_ps = camera_reset_ps;
    if (line_clocks)
        scenario.format.line_clocks = line_clocks;
    if (frame_lines)
        scenario.format.frame_lines = frame_lines;
    if (tail_clocks >= 0)
        scenario.format.tail_clocks = unsigned(tail_clocks);
    if (ppm_given)
        scenario.ppm[0] = ppm;
    if (!scenario.release_leads.empty())
        scenario.frames = 7 + 3 * int(scenario.release_leads.size());
    for (int index = 1; index < argc; index++)
        if (argv[index][0] == '+')
            scenario.name += std::string(" ") + argv[index];
    if (scenario.whole_frames) {
        char label[96];
        std::snprintf(label, sizeof label, "%s %ux%u%s %+d ppm", name.c_str(), scenario.format.line_clocks,
                      scenario.format.frame_lines, scenario.format.tail_clocks ? "+tail" : "", scenario.ppm[0]);
        scenario.name = label;
    }
    std::printf("memory side, scenario %s, seed %lu, SDRAM read data %d cycles after READ\n", scenario.name.c_str(),
                seed, read_latency);
    if (scenario.placed)
        for (unsigned camera = 0; camera < 4; camera++)
            std::printf("  camera %u: %u byte clocks a line, %+d ppm, period %.1f cycles, frame %lu ends %.0f cycles "
                        "before boundary %lu%s\n",
                        camera, camera_format(scenario, camera).line_clocks, scenario.ppm[camera],
                        camera_period(scenario, camera), (unsigned long)PLACED_FRAME, scenario.frame_lead[camera],
                        (unsigned long)scenario.placed_boundary,
                        (scenario.spoiled >> camera) & 1u ? ", the next with one line without HSYNC" : "");
    for (unsigned camera = 0; camera < 4; camera++)
        if ((scenario.relinked >> camera) & 1u)
            std::printf("  camera %u: link lost %u byte clocks after that frame, back with %u byte clocks a line, "
                        "next VSYNC %.0f cycles before boundary %lu\n",
                        camera, scenario.relink_blank[camera], scenario.relink_line_clocks[camera],
                        scenario.relink_lead[camera], (unsigned long)scenario.placed_boundary);
    auto started = std::chrono::steady_clock::now();
    Bench bench(scenario, seed, read_latency);
    bench.context->commandArgs(argc, argv);
#ifdef TB_TRACE
    Verilated::traceEverOn(true);
    bench.trace = new VerilatedVcdC;
    bench.dut->trace(bench.trace, 99);
    bench.trace->open("memory_test.vcd");
#endif

    bench.dut->reset = 1;
    bench.dut->cam_reset = 0xF;
    bench.dut->eval();
    bench.run(200000);
    bench.reset = false;
    bench.run(200000 + release_gap_ps);
    bench.camera_reset = 0;
    // the first frames after reset can lose their VSYNC to the reset value of CAM_CONFIG
    bench.ready_ps = bench.scheduler.now_ps + 3 * OUTPUT_FRAME_PS;
    if (scenario.judge_after_ps)
        bench.ready_ps = scenario.judge_after_ps;

    uint64_t end_ps = OUTPUT_FRAME_PS * uint64_t(scenario.frames) + OUTPUT_FRAME_PS / 2;
    if (scenario.end_ps)
        end_ps = scenario.end_ps;
    uint64_t step_ps = OUTPUT_FRAME_PS;
    for (uint64_t time = step_ps; time <= end_ps; time += step_ps) {
        bench.run(std::min(time, end_ps));
        Vsvm_memory& top = *bench.dut;
        std::printf("  %5.2f ms  boundaries %lu  shown %x  link %x  valid %u %u %u %u  invalid %u %u %u %u  dropped %u "
                    "%u %u %u  blocks read %ld\n",
                    bench.scheduler.now_ps * 1e-9, bench.boundaries, bench.shown, unsigned(top.link_up),
                    bench.frames_valid[0], bench.frames_valid[1], bench.frames_valid[2],
                    bench.frames_valid[3], bench.frames_invalid[0], bench.frames_invalid[1],
                    bench.frames_invalid[2], bench.frames_invalid[3], bench.dropped[0], bench.dropped[1],
                    bench.dropped[2], bench.dropped[3], bench.blocks_read);
    }
    bench.run(end_ps);
    bench.judge();
    uint64_t slowest = 0;
    for (auto& [frame, delay] : bench.go_delay_ps)
        slowest = std::max(slowest, delay);
    std::printf("  frame_go at most %.2f us after the boundary\n", slowest * 1e-6);

    Vsvm_memory& top = *bench.dut;
    Checker& check = bench.check;
    check.expect(bench.boundaries >= uint64_t(scenario.frames) - 1, "only %lu boundaries", bench.boundaries);
    directed_checks(bench, end_ps);

    // after each camera reset: a VSYNC within a frame, that frame written, then the next boundary
    for (uint64_t release : bench.camera_releases) {
        unsigned camera = unsigned(scenario.reset_camera);
        int boundaries_after = 0;
        bool back = false;
        for (auto& [frame, time] : bench.boundary_times) {
            if (time < release || !bench.shown_at.count(frame) || boundaries_after == 3)
                continue;
            boundaries_after++;
            back |= (bench.shown_at[frame] >> camera) & 1u;
        }
        check.expect(back || boundaries_after < 3, "camera %u: not shown at the three boundaries after its reset "
                     "ended at %.3f ms", camera, release * 1e-9);
        for (auto& record : bench.cameras[camera]->frames)
            if (record.vsync_ps > release) {
                if (record.ended && record.end_ps + COMPLETION_MARGIN_PS < end_ps)
                    check.expect(bench.published[camera].count(record.frame),
                                 "camera %u: frame %lu, the first after the reset that ended at %.3f ms, not published",
                                 camera, (unsigned long)record.frame, release * 1e-9);
                break;
            }
    }
    for (unsigned camera = 0; camera < 4; camera++) {
        if (!((scenario.cameras >> camera) & 1u))
            continue;
        double expected = double(bench.cameras[camera]->frame_clocks()) * 125e6 /
                          double(bench.camera_clocks[camera]->frequency_hz);
        double period = double(top.cam_period[camera]);
        check.expect(period >= expected - 15 && period <= expected + 15,
                     "camera %u: CAM_PERIOD %.0f, expected %.0f within 15 cycles", camera, period, expected);
        if ((scenario.directed >> camera) & 1u)
            continue;
        bool spoiled = (scenario.spoiled >> camera) & 1u;
        bool affected = int(camera) == scenario.drop_camera || int(camera) == scenario.reset_camera ||
                        scenario.reset_memory || spoiled;
        if (!affected)
            check.expect(bench.frames_invalid[camera] == 0, "camera %u: %u frames invalid in undisturbed traffic",
                         camera, bench.frames_invalid[camera]);
        else if (!scenario.reset_memory)
            check.expect(bench.frames_invalid[camera] >= 1, "camera %u: disturbance left no invalid frame counted",
                         camera);
        // a clk_mem reset clears the counts, so only frames begun after it and its SDRAM start count, and
        // the first of them may meet the stripe handshake still restarting
        uint32_t required = uint32_t(scenario.frames) - 4;
        if (int(camera) == scenario.reset_camera)
            required -= uint32_t(2 * scenario.reset_camera_count);
        if (spoiled)
            required--;
        if ((scenario.relinked >> camera) & 1u)
            required -= 2;
        if (scenario.reset_memory) {
            uint64_t restart_ps = scenario.reset_memory_at_ps + 2000000 + uint64_t(INIT_CYCLES) * MEM_PS;
            uint32_t after = 0;
            for (auto& record : bench.cameras[camera]->frames)
                after += record.ended && record.vsync_ps > restart_ps;
            required = after > 0 ? after - 1 : 0;
        }
        check.expect(bench.frames_valid[camera] >= required,
                     "camera %u: only %u frames valid, %u expected", camera, bench.frames_valid[camera], required);

        // no frame counted twice: at most every camera frame that ended, and one drop per boundary
        uint32_t ended = 0;
        for (auto& record : bench.cameras[camera]->frames)
            ended += record.ended;
        check.expect(bench.frames_valid[camera] + bench.frames_invalid[camera] <= ended + 1,
                     "camera %u: %u valid and %u invalid frames counted, %u camera frames sent", camera,
                     bench.frames_valid[camera], bench.frames_invalid[camera], ended);
        check.expect(bench.dropped[camera] <= bench.boundaries, "camera %u: %u drops counted at %lu boundaries",
                     camera, bench.dropped[camera], bench.boundaries);
    }
    if (scenario.drop_camera >= 0) {
        // shown again within two output frames of the first VSYNC with the link up
        unsigned camera = unsigned(scenario.drop_camera);
        const CameraPort& port = *bench.cameras[camera];
        uint64_t first_vsync = 0;
        for (auto& record : port.frames)
            if (record.vsync_ps >= bench.relink_ps) {
                first_vsync = record.vsync_ps;
                break;
            }
        uint64_t counted = 0;
        bool back = false;
        for (auto& [frame, time] : bench.boundary_times) {
            if (time < first_vsync || !bench.shown_at.count(frame))
                continue;
            counted++;
            if ((bench.shown_at[frame] >> camera) & 1u) {
                back = true;
                break;
            }
        }
        check.expect(back && counted <= 2, "camera %u: shown again %lu output frames after the first VSYNC with link up",
                     camera, counted);
        check.expect(bench.dropped[camera] >= 1, "camera %u: link drop counted in no CAM_DROPPED", camera);
    }
    for (int channel = 0; channel < 2; channel++) {
        SdramDevice& device = *bench.sdram[channel];
        std::printf("  %s: %ld activates, %ld reads, %ld writes, %ld refreshes, longest refresh gap %ld, %ld "
                    "failures\n",
                    device.name.c_str(), device.activates, device.reads, device.writes, device.refreshes,
                    device.max_refresh_gap, device.check.failures);
        check.expect(device.check.failures == 0, "%s broke %ld SDRAM rules", device.name.c_str(),
                     device.check.failures);
        check.expect(device.reads > 0 && device.writes > 0, "%s saw no traffic", device.name.c_str());
    }
#ifdef TB_TRACE
    bench.trace->close();
#endif
    std::chrono::duration<double> elapsed = std::chrono::steady_clock::now() - started;
    std::printf("  simulated %.1f ms in %.1f s\n", bench.scheduler.now_ps * 1e-9, elapsed.count());
    int result = check.finish();
    return result;
}
