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

// short configuration of the unit document
constexpr int WIDTH = 128;
constexpr int HEIGHT = 80;
constexpr int BLOCKS_X = WIDTH / 8;
constexpr int BLOCKS_Y = HEIGHT / 4;
constexpr int LINE_PERIOD = 635;
constexpr int FRAME_PERIOD = 53375;
constexpr int DRIFT_PPM = 200;
constexpr int GUARD = 48;
constexpr int OUTSTANDING = 8;
constexpr int INIT_CYCLES = 1000;
// READ_LATENCY of the memory document, the edge four cycles after the READ launch
constexpr int READ_LATENCY = 4;
constexpr uint64_t MEM_PS = 8000;
constexpr uint64_t OUTPUT_FRAME_PS = 426666667;  // 28,800 clk_pix0 cycles
constexpr uint64_t FRESH_LIMIT_PS = (FRAME_PERIOD + FRAME_PERIOD * DRIFT_PPM / 1000000 + GUARD) * MEM_PS;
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
    // further resets of the same camera, each this far after the previous
    int reset_camera_count = 1;
    uint64_t reset_camera_spacing_ps = 0;
    // the release waits until the edge that brings the camera's VSYNC is release_lead edges away
    bool release_at_vsync = false;
    unsigned release_lead = 0;
    bool noisy_drop = false;
    bool reset_memory = false;
    uint64_t reset_memory_at_ps = 0;
};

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
        int ppm[4] = {100, -100, 100, -100};
        scheduler.add(clk_mem);
        for (unsigned camera = 0; camera < 4; camera++) {
            camera_clocks[camera] =
                std::make_unique<Clock>("cam_pclk", camera_frequency(ppm[camera]), 1000 + random.below(13000));
            scheduler.add(*camera_clocks[camera]);
            CameraFormat format;
            uint64_t start = 30744 / 2 + random.below(30744 / 2);
            cameras[camera] =
                std::make_unique<CameraPort>(camera, format, hashed_camera_byte, start, seed * 17 + camera);
        }
        cameras[1]->falling_edge = true;
        cameras[2]->hsync_low = true;
        cameras[2]->vsync_low = true;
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

    bool disturbed_during(unsigned camera, uint64_t start_ps, uint64_t end_ps) const
    {
        for (auto& window : disturbed[camera])
            if (window.start_ps <= end_ps && window.end_ps >= start_ps)
                return true;
        return false;
    }

    void run(uint64_t until_ps)
    {
        while (scheduler.now_ps < until_ps) {
            auto edged = scheduler.advance();
            bool memory_rise = false;
            for (Clock* clock : edged) {
                if (clock == &clk_mem) {
                    if (clk_mem.level)
                        memory_rise = true;
                    continue;
                }
                unsigned camera = 0;
                while (camera_clocks[camera].get() != clock)
                    camera++;
                camera_edge(camera, clock->level);
            }
            if (memory_rise)
                memory_edge();
            else {
                dut->clk_mem = clk_mem.level;
                dut->eval();
            }
#ifdef TB_TRACE
            if (trace && scheduler.now_ps < trace_until_ps)
                trace->dump(scheduler.now_ps);
#endif
            events(scheduler.now_ps);
        }
    }

    void camera_edge(unsigned camera, bool rising)
    {
        CameraPort& port = *cameras[camera];
        unsigned bit = 1u << camera;
        if (!rising) {
            dut->cam_pclk &= ~bit;
            return;
        }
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
        auto sample = port.rising_edge(scheduler.now_ps);
        dut->cam_data_rise = uint32_t(put_field(dut->cam_data_rise, 8 * camera, 8, sample.data_rise));
        dut->cam_data_fall = uint32_t(put_field(dut->cam_data_fall, 8 * camera, 8, sample.data_fall));
        dut->cam_hsync_rise = uint8_t(put_field(dut->cam_hsync_rise, camera, 1, sample.hsync_rise));
        dut->cam_hsync_fall = uint8_t(put_field(dut->cam_hsync_fall, camera, 1, sample.hsync_fall));
        dut->cam_vsync_rise = uint8_t(put_field(dut->cam_vsync_rise, camera, 1, sample.vsync_rise));
        dut->cam_vsync_fall = uint8_t(put_field(dut->cam_vsync_fall, camera, 1, sample.vsync_fall));
        dut->cam_pclk |= bit;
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
            uint64_t end = now + 5000000;
            disturbed[camera].push_back({now, end + FRAME_PERIOD * MEM_PS / 8});
            camera_reset_end_ps = end;
            std::printf("  camera %u reset at %.3f ms for 5 us, line %u\n", camera, now * 1e-9,
                        cameras[camera]->current_line());
        }
        if (camera_reset_done && camera_reset && now >= camera_reset_end_ps) {
            CameraPort& port = *cameras[scenario.reset_camera];
            if (!scenario.release_at_vsync) {
                camera_reset = 0;
                camera_releases.push_back(now);
            } else if ((port.byte_count + scenario.release_lead) % port.frame_clocks() == 0) {
                // the next rising edge samples the reset low, and with no lead it carries the first VSYNC byte
                camera_reset = 0;
                dut->cam_reset = 0;
                vsync_frame = (port.byte_count + scenario.release_lead) / port.frame_clocks();
                vsync_valid_before = frames_valid[scenario.reset_camera];
                std::printf("  camera %d reset released for the edge of the VSYNC of its frame %lu\n",
                            scenario.reset_camera, (unsigned long)vsync_frame);
            }
        }
        // that frame is published once its last stripe is written, four lines into the next frame
        if (vsync_frame && !vsync_judged) {
            CameraPort& port = *cameras[scenario.reset_camera];
            if (port.current_frame() > vsync_frame && port.current_line() >= 6) {
                vsync_judged = true;
                uint32_t published = frames_valid[scenario.reset_camera] - vsync_valid_before;
                check.expect(published == 1, "camera %d: the frame whose VSYNC came in the first cycle after the "
                             "reset was not published (%u frames counted valid since)", scenario.reset_camera,
                             published);
            }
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
    uint64_t vsync_frame = 0;
    uint32_t vsync_valid_before = 0;
    bool vsync_judged = false;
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
            frames_valid[camera] += (top.frame_valid_event >> camera) & 1u;
            frames_invalid[camera] += (top.frame_invalid_event >> camera) & 1u;
            dropped[camera] += (top.camera_dropped_event >> camera) & 1u;
        }

        top.clk_mem = 1;
        top.eval();
        cycle++;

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

        drive_inputs();
        top.eval();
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
            if (cameras[camera]->link_up)
                lock |= 1u << camera;
        top.cam_lock = lock;
        unsigned config = 0;
        for (unsigned camera = 0; camera < 4; camera++) {
            const CameraPort& port = *cameras[camera];
            unsigned value = (port.falling_edge ? 1u : 0u) | (port.hsync_low ? 2u : 0u) | (port.vsync_low ? 4u : 0u) | 8u;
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
                    if (!record.ended || !record.link_whole || record.end_ps >= boundary_ps_value)
                        continue;
                    if (record.vsync_ps < ready_ps || disturbed_during(camera, record.vsync_ps, record.end_ps))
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
                    check.expect(age <= FRESH_LIMIT_PS,
                                 "output frame %lu camera %u: camera frame %lu ended %.1f us before the boundary, "
                                 "over one camera period",
                                 frame, camera, used, age * 1e-6);
                    bool newest_ok = newest && used == newest->frame;
                    bool late_ok = newest && previous && used == previous->frame &&
                                   boundary_ps_value - newest->end_ps < COMPLETION_MARGIN_PS;
                    check.expect(newest_ok || late_ok || !newest,
                                 "output frame %lu camera %u: shows camera frame %lu, newest complete frame is %lu",
                                 frame, camera, used, newest ? newest->frame : 0);
                    check.expect(record->link_whole, "output frame %lu camera %u: camera frame %lu was cut by a link drop",
                                 frame, camera, used);
                } else if (newest && port.link_up) {
                    uint64_t age = boundary_ps_value - newest->end_ps;
                    bool fresh = age + COMPLETION_MARGIN_PS < FRESH_LIMIT_PS && age > COMPLETION_MARGIN_PS;
                    check.expect(!fresh,
                                 "output frame %lu camera %u: dropped although camera frame %lu ended %.1f us before "
                                 "the boundary",
                                 frame, camera, newest->frame, age * 1e-6);
                }
            }
        }
    }

    uint32_t counter(const VlWide<4>& value, unsigned camera) const { return value[camera]; }
};

Scenario pick(const std::string& name)
{
    Scenario scenario;
    scenario.name = name;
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
        scenario.frames = 10;
        scenario.reset_camera = 0;
        scenario.reset_camera_at_ps = 4 * OUTPUT_FRAME_PS + 150000000;
        scenario.release_at_vsync = true;
    } else if (name == "memory-reset") {
        scenario.frames = 10;
        scenario.flood = true;
        scenario.reset_memory = true;
        scenario.reset_memory_at_ps = 4 * OUTPUT_FRAME_PS + 100000000;
    } else {
        std::fprintf(stderr, "unknown scenario %s\n", name.c_str());
        std::exit(2);
    }
    return scenario;
}

}  // namespace

int main(int argc, char** argv)
{
    std::string name = "steady";
    uint64_t seed = 1;
    uint64_t release_gap_ps = 0;
    unsigned release_lead = 0;
    uint64_t camera_reset_ps = 0;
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
            release_lead = unsigned(std::atoi(argv[++index]));
        else if (!std::strcmp(argv[index], "--camera-reset-ns") && index + 1 < argc)
            camera_reset_ps = std::strtoull(argv[++index], nullptr, 0) * 1000;
    }
    Scenario scenario = pick(name);
    scenario.release_lead = release_lead;
    if (camera_reset_ps && scenario.reset_camera >= 0)
        scenario.reset_camera_at_ps = camera_reset_ps;
    std::printf("memory side, scenario %s, seed %lu, SDRAM read data %d cycles after READ\n", name.c_str(), seed,
                read_latency);
    Bench bench(scenario, seed, read_latency);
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

    uint64_t end_ps = OUTPUT_FRAME_PS * uint64_t(scenario.frames) + OUTPUT_FRAME_PS / 2;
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
    if (scenario.release_at_vsync)
        check.expect(bench.vsync_judged, "camera %d: the release at a VSYNC was not reached", scenario.reset_camera);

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
    }
    for (unsigned camera = 0; camera < 4; camera++) {
        bool affected = int(camera) == scenario.drop_camera || int(camera) == scenario.reset_camera ||
                        scenario.reset_memory;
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
        uint32_t period = top.cam_period[camera];
        check.expect(period >= FRAME_PERIOD - 15 && period <= FRAME_PERIOD + 15,
                     "camera %u: CAM_PERIOD %u, expected %d within the drift", camera, period, FRAME_PERIOD);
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
    int result = check.finish();
    return result;
}
