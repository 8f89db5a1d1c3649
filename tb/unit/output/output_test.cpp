#include <algorithm>
#include <cstdio>
#include <cstring>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vsvm_output.h"
#include "verilated.h"

#include "bits.h"
#include "clocks.h"

namespace {

constexpr uint64_t NS = 1000;
constexpr uint64_t US = 1000 * NS;

struct Raster {
    int h_total, h_active, h_front, h_sync;
    int v_total, v_active_start, v_front, v_sync;
    int depth;
};

#ifdef FULL_SIZE
const Raster rasters[2] = {{2000, 1920, 8, 32, 1125, 45, 4, 5, 2880}, {1500, 1280, 48, 32, 750, 30, 3, 5, 2560}};
#else
const Raster rasters[2] = {{240, 192, 8, 16, 120, 12, 2, 2, 2304}, {160, 128, 8, 8, 90, 18, 2, 2, 2304}};
#endif

Checker check("output");
Checker pixel_check("output");
Random rng(1);

// with odd luma on every pixel and even luma in every substitute, the port shows which of the two it sent
bool odd_luma = false;

uint16_t pixel_value(int view, int x, int y)
{
    uint16_t value = uint16_t(mix32(uint32_t(view) << 24 ^ uint32_t(y) << 12 ^ uint32_t(x)));
    return odd_luma ? uint16_t(value | 0x100) : value;
}

// one video port, checked against its raster table
struct Port {
    int view = 0;
    Raster raster{};
    long frame_cycles = 0;
    std::vector<uint64_t> cycle_time;   // time of every rising clk_pix edge
    std::vector<uint32_t> samples;      // d, hsync, vsync, de, reset
    std::vector<long> frame_starts;     // counter cycle of every frame start found
    long frame_start = -1;              // frame being followed
    long reset_cycle = -1;              // first cycle of the reset that ended it
    bool in_reset = false;
    std::vector<uint64_t> good_send;    // time of the last good send per index
    std::vector<std::pair<uint64_t, uint32_t>> colors;
    long substitutes = 0, shown = 0, complete_frames = 0, substitutes_in_window = 0;
    long substitutes_seen = 0;          // active pixels that carried the substitute value
    std::vector<std::pair<uint64_t, uint64_t>> uncounted;  // times where underruns need not be counted
    long active_lines = 0, checked = 0, ambiguous = 0;
    std::vector<uint64_t> maybe_send;

    uint64_t start_time(long cycle) const { return cycle_time[size_t(cycle)]; }

    uint32_t substitute_for(long start) const
    {
        long sample_cycle = start + long(raster.v_active_start - 1) * raster.h_total;
        uint64_t at = sample_cycle < long(cycle_time.size()) ? cycle_time[size_t(sample_cycle)] : ~0ull;
        uint32_t color = 0x108080;
        for (auto& [time, value] : colors)
            if (time + 100 * NS < at)
                color = value;
        return color;
    }

    // one rising edge, registered outputs after the edge, reset as sampled at it
    void clock(uint64_t now, uint16_t d, bool hsync, bool vsync, bool de, bool reset)
    {
        long cycle = long(cycle_time.size());
        cycle_time.push_back(now);
        samples.push_back(d | uint32_t(hsync) << 16 | uint32_t(vsync) << 17 | uint32_t(de) << 18 |
                          uint32_t(reset) << 19);
        if (reset && !in_reset) {
            reset_cycle = cycle;
            std::fill(good_send.begin(), good_send.end(), 0);
            std::fill(maybe_send.begin(), maybe_send.end(), 0);
        }
        in_reset = reset;

        // a VSYNC rising edge names the frame start three cycles plus the front porch earlier
        bool previous_vsync = cycle > 0 && ((samples[size_t(cycle - 1)] >> 17) & 1);
        bool following = frame_start >= 0 && reset_cycle < frame_start;
        if (vsync && !previous_vsync) {
            long start = cycle - 3 - long(raster.v_front) * raster.h_total;
            if (following) {
                check.expect(start == frame_start + frame_cycles,
                             "port %d: frame starts at cycle %ld, %ld after the previous, expected %ld", view, start,
                             start - frame_start, frame_cycles);
                complete_frames += start == frame_start + frame_cycles;
            }
            for (long index = checked; index < start + 3 && index <= cycle; index++)
                idle(index);
            for (long index = std::max(checked, start + 3); index <= cycle; index++)
                compare(index, start);
            checked = cycle + 1;
            frame_start = start;
            frame_starts.push_back(start);
            return;
        }
        if (following && cycle < frame_start + 3 + frame_cycles) {
            for (long index = checked; index <= cycle; index++)
                compare(index, frame_start);
            checked = cycle + 1;
        } else if (reset) {
            for (long index = checked; index <= cycle; index++)
                idle(index);
            checked = cycle + 1;
        }

        // cycles that no later frame start can claim must be idle
        while (checked < cycle - long(raster.v_front) * raster.h_total - 8)
            idle(checked++);
    }

    void idle(long cycle)
    {
        uint32_t sample = samples[size_t(cycle)];
        check.expect((sample & 0x7FFFF) == 0x1080, "port %d: cycle %ld not idle (%05x)%s", view, cycle,
                     sample & 0x7FFFF, (sample >> 19) & 1 ? " in reset" : "");
    }

    void compare(long cycle, long start)
    {
        long index = cycle - 3 - start;
        int line = int(index / raster.h_total), column = int(index % raster.h_total);
        bool de = line >= raster.v_active_start && column < raster.h_active;
        int hsync_from = raster.h_active + raster.h_front;
        bool hsync = column >= hsync_from && column < hsync_from + raster.h_sync;
        bool vsync = line >= raster.v_front && line < raster.v_front + raster.v_sync;
        uint32_t sample = samples[size_t(cycle)];
        bool seen_de = (sample >> 18) & 1;
        check.expect(((sample >> 16) & 1) == hsync && ((sample >> 17) & 1) == vsync && seen_de == de,
                     "port %d: line %d column %d has hsync %d vsync %d de %d, expected %d %d %d", view, line, column,
                     (sample >> 16) & 1, (sample >> 17) & 1, seen_de, hsync, vsync, de);
        if (de && column == 0)
            active_lines++;
        if (!de) {
            check.expect((sample & 0xFFFF) == 0x1080, "port %d: line %d column %d sends %04x outside the active area",
                         view, line, column, sample & 0xFFFF);
            return;
        }
        int y = line - raster.v_active_start, x = column;
        size_t pixel = size_t(y) * raster.h_active + x;
        uint64_t now = cycle_time[size_t(cycle)];
        uint64_t frame_ps = uint64_t(frame_cycles) * (cycle_time[1] - cycle_time[0]);
        bool expected_good = good_send[pixel] && good_send[pixel] < now && now - good_send[pixel] < frame_ps / 2;
        uint16_t good = pixel_value(view, x, y);
        uint32_t color = substitute_for(start);
        uint16_t substitute = uint16_t((color >> 16) << 8 | ((x & 1) ? color & 0xFF : (color >> 8) & 0xFF));
        uint16_t data = uint16_t(sample);
        bool maybe = maybe_send[pixel] && maybe_send[pixel] < now && now - maybe_send[pixel] < frame_ps / 2;
        bool counted = false;
        if (expected_good) {
            counted = data == substitute && data != good;
            pixel_check.expect(data == good, "port %d: pixel (%d, %d) sent in time shows %04x, expected %04x", view, x, y,
                         data, good);
        } else if (maybe) {
            pixel_check.expect(data == good || data == substitute,
                         "port %d: pixel (%d, %d) sent near a reset shows %04x, expected %04x or %04x", view, x, y,
                         data, good, substitute);
            counted = data == substitute && data != good;
            ambiguous += data == good && good == substitute;
        } else {
            pixel_check.expect(data == substitute, "port %d: pixel (%d, %d) not sent in time shows %04x, expected %04x",
                         view, x, y, data, substitute);
            counted = true;
        }
        shown += data == good && !counted;
        substitutes_seen += counted && data == substitute;
        if (counted) {
            substitutes++;
            for (auto& [from, to] : uncounted)
                if (now >= from && now <= to)
                    substitutes_in_window++;
        }
    }
};

struct Producer {
    int view = 0;
    Raster raster{};
    long next = 0;               // next active index to send
    long pixels = 0;             // active pixels per frame
    long sent = 0, discards_expected = 0, discards_uncertain = 0;
    int mode = 0;                // 0 normal, 1 stall, 2 late, 3 missing
    long omit = -1;              // active index never sent
    long late_held = -1;
    std::vector<std::pair<uint64_t, uint64_t>> uncertain;  // around reset edges
};

class Bench {
public:
    std::unique_ptr<Vsvm_output> dut;
    Clock mem, pix0, pix1;
    Scheduler scheduler;
    uint64_t now = 0;
    Port ports[2];
    Producer producers[2];
    bool reset_mem_level = true, reset_pix_level[2] = {true, true};
    bool reset_mem_request = true, reset_pix_request[2] = {true, true};
    std::vector<uint64_t> boundaries;
    long underrun_pulses[2] = {}, discard_pulses[2] = {};
    long mem_cycles = 0;
    uint32_t colors[2] = {0xEB2A5C, 0x512AF0};
    bool traffic = false;
    bool poison_mem_reset = false, first_cycle_pixel = false;
    long first_cycle_discards[2] = {-1, -1};
    uint32_t first_cycle_state = 0;
    uint64_t mem_reset_edges[2] = {0, 0};
    long window_backwards = 0, window_too_far = 0;
    long previous_end[2] = {-1, -1};
    std::vector<std::pair<uint64_t, uint32_t>> positions[2];

    Bench(uint64_t mem_phase, uint64_t pix_phase)
        : dut(new Vsvm_output), mem("clk_mem", 125000000, mem_phase), pix0("clk_pix0", 67500000, pix_phase),
          pix1("clk_pix1", 33750000, pix_phase)
    {
        scheduler.add(mem);
        scheduler.add(pix0);
        scheduler.add(pix1);
        for (int view = 0; view < 2; view++) {
            colors[view] &= odd_luma ? 0xFEFFFF : 0xFFFFFF;
            ports[view].view = view;
            ports[view].raster = rasters[view];
            ports[view].frame_cycles = long(rasters[view].h_total) * rasters[view].v_total;
            long pixels = long(rasters[view].h_active) * (rasters[view].v_total - rasters[view].v_active_start);
            ports[view].good_send.assign(size_t(pixels), 0);
            ports[view].maybe_send.assign(size_t(pixels), 0);
            ports[view].colors.push_back({0, colors[view]});
            producers[view].view = view;
            producers[view].raster = rasters[view];
            producers[view].pixels = pixels;
        }
        dut->reset_mem = 1;
        dut->reset_pix0 = 1;
        dut->reset_pix1 = 1;
        dut->substitute_color = uint64_t(colors[1]) << 24 | colors[0];
        dut->eval();
    }

    void step()
    {
        auto edged = scheduler.advance();
        now = scheduler.now_ps;
        bool rose[3] = {};
        for (Clock* clock : edged) {
            if (clock == &mem)
                dut->clk_mem = mem.level, rose[0] = mem.level;
            else if (clock == &pix0)
                dut->clk_pix0 = pix0.level, rose[1] = pix0.level;
            else
                dut->clk_pix1 = pix1.level, rose[2] = pix1.level;
        }
        bool sampled_reset[3] = {bool(dut->reset_mem), bool(dut->reset_pix0), bool(dut->reset_pix1)};
        dut->eval();
        if (rose[1])
            ports[0].clock(now, dut->vid0_d, dut->vid0_hsync, dut->vid0_vsync, dut->vid0_de, sampled_reset[1]);
        if (rose[2])
            ports[1].clock(now, dut->vid1_d, dut->vid1_hsync, dut->vid1_vsync, dut->vid1_de, sampled_reset[2]);
        if (rose[1]) {
            dut->reset_pix0 = reset_pix_request[0];
            reset_pix_level[0] = reset_pix_request[0];
        }
        if (rose[2]) {
            dut->reset_pix1 = reset_pix_request[1];
            reset_pix_level[1] = reset_pix_request[1];
        }
        if (rose[0])
            after_mem_edge(sampled_reset[0]);
        dut->eval();
    }

    void run_until(uint64_t time)
    {
        while (now < time)
            step();
    }

    void run_for(uint64_t duration) { run_until(now + duration); }

    void after_mem_edge(bool reset_sampled)
    {
        mem_cycles++;
        if (reset_sampled) {
            check.expect(!dut->frame_boundary && !dut->underrun && !dut->late_discarded && !dut->window_open &&
                             !dut->position_valid,
                         "clk_mem outputs active while clk_mem is in reset");
        }
        if (dut->frame_boundary) {
            boundaries.push_back(now);
            for (int view = 0; view < 2; view++) {
                colors[view] = mix32(uint32_t(now / NS) + view) & (odd_luma ? 0xFEFFFF : 0xFFFFFF);
                ports[view].colors.push_back({now, colors[view]});
            }
            dut->substitute_color = uint64_t(colors[1]) << 24 | colors[0];
        }
        for (int view = 0; view < 2; view++) {
            underrun_pulses[view] += (dut->underrun >> view) & 1;
            discard_pulses[view] += (dut->late_discarded >> view) & 1;
        }

        bool next_reset = reset_mem_request;
        bool releasing = reset_mem_level && !next_reset;
        uint8_t valid = 0;
        for (int view = 0; view < 2; view++) {
            uint64_t word = 0;
            if (reset_mem_level && poison_mem_reset && traffic)
                word = poison(view, valid);
            else if (releasing && first_cycle_pixel)
                word = poison(view, valid);
            else if (!reset_sampled)
                word = produce(view, valid);
            set_bits(&dut->pixel[0], 39 * view, 39, word);
        }
        if (releasing && first_cycle_pixel) {
            first_cycle_state = dut->window_open | dut->position_valid << 2;
            first_cycle_pixel = false;
            first_cycle_discards[0] = discard_pulses[0];
            first_cycle_discards[1] = discard_pulses[1];
        }
        dut->pixel_valid = valid;
        dut->reset_mem = next_reset;
        reset_mem_level = next_reset;
    }

    static uint64_t pack(int x, int y, uint16_t value)
    {
        return uint64_t(x) << 27 | uint64_t(y) << 16 | value;
    }

    // a wrong value for a position just ahead of the raster, never to be shown
    uint64_t poison(int view, uint8_t& valid)
    {
        Producer& producer = producers[view];
        int x = int(producer.next % producer.raster.h_active), y = int(producer.next / producer.raster.h_active);
        valid |= uint8_t(1u << view);
        return pack(x, y, uint16_t(~pixel_value(view, x, y)));
    }

    // raster index of the position in clk_mem and the producer's decision
    uint64_t produce(int view, uint8_t& valid)
    {
        Producer& producer = producers[view];
        const Raster& raster = producer.raster;
        if (!((dut->position_valid >> view) & 1))
            return 0;
        long line = long(get_bits(reinterpret_cast<const uint32_t*>(&dut->position_line), 11 * view, 11));
        long column = long(get_bits(reinterpret_cast<const uint32_t*>(&dut->position_column), 11 * view, 11));
        long frame = long(raster.h_total) * raster.v_total;
        long time = line * raster.h_total + column;
        if ((mem_cycles & 7) == 0)
            positions[view].push_back({now, uint32_t(time)});
        long next_active;
        if (line < raster.v_active_start)
            next_active = 0;
        else if (column < raster.h_active)
            next_active = (line - raster.v_active_start) * raster.h_active + column;
        else
            next_active = ((line - raster.v_active_start + 1) * raster.h_active) % producer.pixels;

        long end_x = long(get_bits(reinterpret_cast<const uint32_t*>(&dut->window_end_x), 11 * view, 11));
        long end_y = long(get_bits(reinterpret_cast<const uint32_t*>(&dut->window_end_y), 11 * view, 11));
        long end = (end_y * raster.h_active + end_x) % producer.pixels;
        long span = (end - next_active + producer.pixels) % producer.pixels;
        bool open = (dut->window_open >> view) & 1;
        if (open && previous_end[view] >= 0) {
            if (span > raster.depth - 16 + 4)
                window_too_far++;
            long moved = (end - previous_end[view] + producer.pixels) % producer.pixels;
            if (moved > producer.pixels / 2)
                window_backwards++;
        }
        previous_end[view] = open ? end : -1;
        if (!open || !traffic)
            return 0;

        // skip what can no longer be in time, then send while inside the window
        bool uncertain = false;
        for (auto& [from, to] : producer.uncertain)
            uncertain |= now >= from && now <= to;
        for (int guard = 0; guard < 4; guard++) {
            long p = producer.next;
            int x = int(p % raster.h_active), y = int(p / raster.h_active);
            long due = long(y + raster.v_active_start) * raster.h_total + x;
            long slack = ((due - time) % frame + frame + frame / 2) % frame - frame / 2;
            long ahead = (p - next_active + producer.pixels) % producer.pixels;
            if (ahead >= producer.pixels / 2 || slack < 40) {
                // late: held ones are sent well after their time and must be dropped and counted
                if (producer.mode == 2 && slack < -200 && slack > -frame / 4 && y % 7 == 3) {
                    valid |= uint8_t(1u << view);
                    producer.next = (p + 1) % producer.pixels;
                    (uncertain ? producer.discards_uncertain : producer.discards_expected)++;
                    return pack(x, y, pixel_value(view, x, y));
                }
                if (producer.mode == 2 && y % 7 == 3 && slack > -200)
                    return 0;
                producer.next = (p + 1) % producer.pixels;
                continue;
            }
            if (ahead >= span)
                return 0;
            if (producer.mode == 1 || (producer.mode == 2 && y % 7 == 3 && slack > -200))
                return 0;
            producer.next = (p + 1) % producer.pixels;
            if ((producer.mode == 3 && (p % 53) == 7) || p == producer.omit)
                return 0;

            // a few pixels beyond the window or outside the active area, to be dropped and counted
            if (producer.mode == 3 && (p % 211) == 5 && producer.late_held != p) {
                producer.late_held = p;
                valid |= uint8_t(1u << view);
                (uncertain ? producer.discards_uncertain : producer.discards_expected)++;
                long beyond = (next_active + raster.depth + 40) % producer.pixels;
                producer.next = p;
                if (p % 2)
                    return pack(int(beyond % raster.h_active), int(beyond / raster.h_active), 0x1234);
                return pack(raster.h_active + 3, y, 0x1234);
            }
            valid |= uint8_t(1u << view);
            if (uncertain) {
                producer.discards_uncertain++;
                ports[view].maybe_send[size_t(p)] = now;
            } else
                ports[view].good_send[size_t(p)] = now;
            producer.sent++;
            return pack(x, y, pixel_value(view, x, y));
        }
        return 0;
    }

    // latest frame start of a port, as a time, or 0
    uint64_t last_start(int view) const
    {
        const Port& port = ports[view];
        return port.frame_starts.empty() ? 0 : port.start_time(port.frame_starts.back());
    }

    uint64_t frame_ps() const { return uint64_t(ports[0].frame_cycles) * pix0.period_ps(); }

    // waits until a port finds its next frame start, returns its time
    uint64_t next_start(int view, uint64_t limit)
    {
        size_t known = ports[view].frame_starts.size();
        uint64_t end = now + limit;
        while (now < end && ports[view].frame_starts.size() == known)
            step();
        return ports[view].frame_starts.size() == known ? 0 : last_start(view);
    }

    void set_reset(int domain, bool level, uint64_t uncertain_for = 2 * US)
    {
        if (domain == 2) {
            reset_mem_request = level;
            for (auto& producer : producers)
                producer.uncertain.push_back({now, now + uncertain_for});
            return;
        }
        reset_pix_request[domain] = level;
        producers[domain].uncertain.push_back({now, now + uncertain_for});
    }
};

// counter start cycles of a port after a time
std::vector<uint64_t> starts_after(const Port& port, uint64_t time)
{
    std::vector<uint64_t> list;
    for (long start : port.frame_starts)
        if (port.start_time(start) >= time)
            list.push_back(port.start_time(start));
    return list;
}

// rising edges of a clock in (from, to]
long edges_between(const Port& port, uint64_t from, uint64_t to)
{
    return long(std::count_if(port.cycle_time.begin(), port.cycle_time.end(),
                              [&](uint64_t t) { return t > from && t <= to; }));
}

// the joiner's first frame start after release, against the other raster's next frame start
void check_join(Bench& bench, int joiner, uint64_t release, const char* what)
{
    int other = 1 - joiner;
    auto joined = starts_after(bench.ports[joiner], release);
    auto theirs = starts_after(bench.ports[other], release);
    if (!check.expect(!joined.empty() && !theirs.empty(), "%s: raster %d did not start again", what, joiner))
        return;
    long edges = edges_between(bench.ports[joiner], theirs[0], joined[0]);
    check.expect(joined[0] >= theirs[0] && edges >= 2 && edges <= 3,
                 "%s: raster %d started %.3f us after release, %ld own cycles after raster %d's next frame start "
                 "at %.3f us, expected 2 to 3",
                 what, joiner, (joined[0] - release) / 1e6, joined[0] >= theirs[0] ? edges : -edges, other,
                 (theirs[0] - release) / 1e6);
}

// raster starting by itself soon after its release
void check_alone(Bench& bench, int view, uint64_t release, const char* what)
{
    auto starts = starts_after(bench.ports[view], release);
    bool ok = !starts.empty() && starts[0] - release < 20 * bench.ports[view].cycle_time[1] -
                                                            20 * bench.ports[view].cycle_time[0];
    check.expect(ok, "%s: raster %d did not start by itself within 20 cycles of its release", what, view);
}

void check_boundaries(Bench& bench, const std::vector<std::pair<uint64_t, uint64_t>>& mem_resets)
{
    std::vector<uint64_t> starts;
    for (auto& port : bench.ports)
        for (long start : port.frame_starts)
            starts.push_back(port.start_time(start));
    std::sort(starts.begin(), starts.end());
    std::vector<uint64_t> groups;
    for (uint64_t start : starts)
        if (groups.empty() || start - groups.back() > 16 * US)
            groups.push_back(start);
    uint64_t period = bench.mem.period_ps();
    size_t pulse = 0;
    long matched = 0, worst_edges = 0;
    for (uint64_t group : groups) {
        bool in_reset = false;
        for (auto& [from, to] : mem_resets)
            in_reset |= group + 100 * NS >= from && group <= to + 100 * NS;
        while (pulse < bench.boundaries.size() && bench.boundaries[pulse] + 16 * US < group) {
            check.fail("frame boundary at %.3f us matches no frame start", bench.boundaries[pulse] / 1e6);
            pulse++;
        }
        bool found = pulse < bench.boundaries.size() && bench.boundaries[pulse] < group + 16 * US;
        if (in_reset) {
            if (found && bench.boundaries[pulse] < group + 16 * US)
                pulse++;
            continue;
        }
        if (!check.expect(found, "no frame boundary for the frame start at %.3f us", group / 1e6))
            continue;
        uint64_t at = bench.boundaries[pulse++];
        long edges = at > group ? long((at - group - 1) / period) + 1 : 0;
        check.expect(edges >= 2 && edges <= 3,
                     "frame boundary %ld clk_mem cycles after the frame start at %.3f us, expected 2 to 3", edges,
                     group / 1e6);
        worst_edges = std::max(worst_edges, edges);
        matched++;
        if (pulse < bench.boundaries.size() && bench.boundaries[pulse] < group + 16 * US)
            check.fail("second frame boundary %.3f us after the frame start at %.3f us",
                       (bench.boundaries[pulse] - group) / 1e6, group / 1e6), pulse++;
    }
    std::printf("%zu frame starts in %zu groups, %ld boundaries matched of %zu, latest %ld clk_mem cycles after\n",
                starts.size(), groups.size(), matched, bench.boundaries.size(), worst_edges);
}

// reported position never ahead and at most one pixel clock plus five clk_mem cycles behind
void check_positions(Bench& bench)
{
    for (int view = 0; view < 2; view++) {
        const Port& port = bench.ports[view];
        long frame = port.frame_cycles;
        long worst = 0, checked = 0;
        int limit = view == 0 ? 4 : 3;
        for (auto& [time, reported] : bench.positions[view]) {
            auto after = std::upper_bound(port.cycle_time.begin(), port.cycle_time.end(), time);
            long cycle = long(after - port.cycle_time.begin()) - 1;
            auto start = std::upper_bound(port.frame_starts.begin(), port.frame_starts.end(), cycle);
            if (start == port.frame_starts.begin())
                continue;
            long frame_start = *(start - 1);
            bool reset_near = false;
            for (long index = std::max(0L, cycle - 400); index <= cycle + 5 && index < long(port.samples.size());
                 index++)
                reset_near |= (port.samples[size_t(index)] >> 19) & 1;
            if (reset_near || cycle - frame_start >= frame)
                continue;
            long lag = ((cycle - frame_start) - long(reported) + frame) % frame;
            if (lag > frame / 2)
                lag -= frame;
            checked++;
            worst = std::max(worst, lag);
            check.expect(lag >= 0 && lag <= limit, "view %d: position %ld at %.3f us lags the raster by %ld cycles",
                         view, long(reported), time / 1e6, lag);
        }
        std::printf("view %d: %ld position samples, largest lag %ld cycles\n", view, checked, worst);
        check.expect(checked > 100, "view %d: too few position samples checked", view);
    }
}

// The reset is first sampled at the edge that ends the counter's cycle at the position, an index from line 0,
// column 0. Both counts are taken at a VSYNC, in vertical blanking, where no pixel is in flight.
void reset_trial(Bench& bench, int view, long position, const char* what)
{
    const Raster& raster = rasters[view];
    Port& port = bench.ports[view];
    uint64_t frame = bench.frame_ps();
    int line = int(position / raster.h_total), column = int(position % raster.h_total);
    if (!check.expect(bench.next_start(view, 2 * frame) != 0, "view %d: no frame start before the reset at line %d "
                      "column %d", view, line, column))
        return;
    long start = port.frame_starts.back();
    long pulses = bench.underrun_pulses[view], seen = port.substitutes_seen, unclear = port.ambiguous;

    while (long(port.cycle_time.size()) < start + position)
        bench.step();
    bench.set_reset(view, true);
    bench.run_for(2 * US);
    bench.set_reset(view, false);
    if (!check.expect(bench.next_start(view, 2 * frame) != 0, "view %d: raster did not rejoin after the reset at "
                      "line %d column %d", view, line, column))
        return;

    long counted = bench.underrun_pulses[view] - pulses, substituted = port.substitutes_seen - seen;
    std::printf("view %d, reset from raster line %d column %d, %s: underrun count %ld, %ld pixels substituted at "
                "the port\n", view, line, column, what, counted, substituted);
    check.expect(port.ambiguous == unclear, "view %d, reset from raster line %d column %d: a sent pixel equal to "
                 "the substitute", view, line, column);
    check.expect(counted == substituted, "view %d, reset from raster line %d column %d, %s: underrun count %ld, %ld "
                 "pixels substituted at the port", view, line, column, what, counted, substituted);
}

// pixel domain resets in the active area, with the line FIFO empty and with one pixel missing
void reset_underrun(Bench& bench)
{
    uint64_t frame = bench.frame_ps();
    for (int view = 0; view < 2; view++) {
        const Raster& raster = rasters[view];
        int line = raster.v_active_start + (raster.v_total - raster.v_active_start) / 2;
        long line_start = long(line) * raster.h_total;

        // nothing sent, so every active pixel is substituted
        bench.traffic = false;
        bench.run_for(frame);
        int end = raster.h_active;
        for (int column : {0, 1, 2, 3, end / 2, end - 1, end, end + 1, end + 2, end + 3})
            reset_trial(bench, view, line_start + column, "line FIFO empty");

        // one pixel left out, the reset from one cycle before its position to four after it
        bench.traffic = true;
        bench.run_for(frame);
        Producer& producer = bench.producers[view];
        for (int column : {0, raster.h_active / 2, raster.h_active - 1}) {
            producer.omit = long(line - raster.v_active_start) * raster.h_active + column;
            for (int delay = -1; delay <= 4; delay++) {
                char what[64];
                std::snprintf(what, sizeof what, "pixel of column %d missing", column);
                reset_trial(bench, view, line_start + column + delay, what);
            }
        }
        producer.omit = -1;
    }
}

// the pixel checks join the unit's count at the end of a run
int end_run(Bench& bench, uint64_t seed)
{
    std::printf("seed %llu, %.3f ms simulated, %ld pixel checks, %ld pixel failures\n", (unsigned long long)seed,
                bench.now / 1e9, pixel_check.checks, pixel_check.failures);
    check.checks += pixel_check.checks;
    check.failures += pixel_check.failures;
    bench.dut->final();
    return check.finish();
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    std::string only;
    for (int index = 1; index + 1 < argc; index++) {
        if (std::string(argv[index]) == "--seed")
            seed = std::stoull(argv[index + 1]);
        if (std::string(argv[index]) == "--only")
            only = argv[index + 1];
    }
    if (!only.empty() && only != "reset-underrun") {
        std::printf("FAIL output: --only takes reset-underrun, not %s\n", only.c_str());
        std::printf("misses: 1\n");
        return 1;
    }
    if (!only.empty()) {
        check.name = pixel_check.name = "output " + only;
        check.limit = 60;
        odd_luma = true;
    }
    rng = Random(seed);
    Bench bench(1 + rng.below(7999), 1 + rng.below(7000));
    uint64_t frame = bench.frame_ps();
    std::vector<std::pair<uint64_t, uint64_t>> mem_resets;

    // both pixel domains released together
    bench.run_for(1 * US);
    bench.set_reset(2, false);
    bench.run_for(1 * US);
    bench.traffic = true;
    uint64_t release = bench.now;
    bench.set_reset(0, false);
    bench.set_reset(1, false);
    bench.run_for(2 * frame + frame / 3);
    check_alone(bench, 0, release, "both released");
    check_join(bench, 1, release, "both released");

    if (only == "reset-underrun") {
        reset_underrun(bench);
        return end_run(bench, seed);
    }

#ifndef FULL_SIZE
    // stalls, late and missing pixels, pixels beyond the window or outside the area
    bench.producers[0].mode = 1;
    bench.run_for(frame / 8);
    bench.producers[0].mode = 3;
    bench.producers[1].mode = 2;
    bench.run_for(frame);
    bench.producers[0].mode = 0;
    bench.producers[1].mode = 3;
    bench.run_for(frame);
    bench.producers[1].mode = 0;

    // each pixel domain alone in mid-frame, a pixel sent in the first cycle after
    for (int view = 0; view < 2; view++) {
        int other = 1 - view;
        uint64_t start = bench.next_start(view, 2 * frame);
        bench.run_until(start + frame / 2);
        long other_frames = long(bench.ports[other].frame_starts.size());
        bench.set_reset(view, true);
        bench.run_for(100 * US);
        bench.set_reset(view, false);
        uint64_t released = bench.now;
        bench.run_for(3 * frame);
        check.expect(long(bench.ports[other].frame_starts.size()) >= other_frames + 3,
                     "raster %d stopped while raster %d was reset", other, view);
        check_join(bench, view, released, view == 0 ? "clk_pix0 reset alone" : "clk_pix1 reset alone");
    }

    // the other raster's frame start in the first and second cycle after a release, joined at once
    for (int view = 0; view < 2; view++) {
        int other = 1 - view;
        uint64_t period = view == 0 ? bench.pix0.period_ps() : bench.pix1.period_ps();
        for (uint64_t lead = 2; lead <= 3; lead++) {
            // the next frame start, from the last two, because frame holds rounded periods
            uint64_t start = bench.next_start(other, 2 * frame);
            const Port& port = bench.ports[other];
            uint64_t next = 2 * start - port.start_time(port.frame_starts[port.frame_starts.size() - 2]);
            bench.run_until(start + frame / 2);
            bench.set_reset(view, true);
            bench.run_until(next - lead * period);
            bench.set_reset(view, false);
            uint64_t released = bench.now;

            // the edge after the one that takes the request is the first to sample the reset low
            while (bench.reset_pix_level[view])
                bench.step();
            size_t edges = bench.ports[view].cycle_time.size();
            while (bench.ports[view].cycle_time.size() == edges)
                bench.step();
            uint64_t first = bench.now;
            bench.run_for(frame + frame / 4);

            auto theirs = starts_after(bench.ports[other], released);
            long cycle = theirs.empty() || theirs[0] < first ? -1 : long((theirs[0] - first) / period);
            std::printf("raster %d released with raster %d's frame start in its cycle %ld after the reset\n", view,
                        other, cycle);
            check.expect(cycle == long(lead) - 2, "raster %d: the frame start of raster %d fell in cycle %ld after "
                         "the reset, meant for cycle %ld", view, other, cycle, long(lead) - 2);
            check_join(bench, view, released, lead == 2 ? "frame start in the first cycle after the reset"
                                                        : "frame start in the second cycle after the reset");
        }
    }

    // one domain released, the other reset before the first has joined, in both orders
    for (int first = 0; first < 2; first++) {
        int second = 1 - first;
        uint64_t start = bench.next_start(0, 2 * frame);
        bench.run_until(start + frame / 3);
        bench.set_reset(first, true);
        bench.run_for(40 * US);
        bench.set_reset(first, false);
        bench.run_for(30 * US);
        bench.set_reset(second, true);
        uint64_t second_reset = bench.now;
        bench.run_for(40 * US);
        bench.set_reset(second, false);
        uint64_t released = bench.now;
        bench.run_for(3 * frame);
        const char* what = first == 0 ? "S4 clk_pix0 then clk_pix1" : "S4 clk_pix1 then clk_pix0";
        check.expect(!bench.ports[0].frame_starts.empty() && !bench.ports[1].frame_starts.empty() &&
                         bench.last_start(0) > released + frame && bench.last_start(1) > released + frame,
                     "%s: both rasters not running again", what);
        check_alone(bench, first, second_reset, what);
        check_join(bench, second, released, what);
    }

    // overlapping resets, released in the order they were asserted
    for (int first = 0; first < 2; first++) {
        int second = 1 - first;
        uint64_t start = bench.next_start(0, 2 * frame);
        bench.run_until(start + frame / 2);
        bench.set_reset(first, true);
        bench.run_for(30 * US);
        bench.set_reset(second, true);
        bench.run_for(30 * US);
        bench.set_reset(first, false);
        uint64_t first_release = bench.now;
        bench.run_for(30 * US);
        bench.set_reset(second, false);
        uint64_t second_release = bench.now;
        bench.run_for(3 * frame);
        const char* what = first == 0 ? "overlap clk_pix0 first" : "overlap clk_pix1 first";
        check.expect(bench.last_start(0) > second_release + frame && bench.last_start(1) > second_release + frame,
                     "%s: both rasters not running again", what);
        if (first == 0) {
            check_alone(bench, 0, first_release, what);
            check_join(bench, 1, second_release, what);
        } else {
            check_alone(bench, 1, first_release, what);
            check_join(bench, 0, second_release, what);
        }
    }

    // both reset and released together in mid-frame
    {
        uint64_t start = bench.next_start(0, 2 * frame);
        bench.run_until(start + frame / 4);
        bench.set_reset(0, true);
        bench.set_reset(1, true);
        bench.run_for(50 * US);
        bench.set_reset(0, false);
        bench.set_reset(1, false);
        uint64_t released = bench.now;
        bench.run_for(3 * frame);
        check_alone(bench, 0, released, "both reset together");
        check_join(bench, 1, released, "both reset together");
    }

    // clk_mem alone in mid-traffic, wrong pixels offered during it and in its first cycle after
    {
        uint64_t start = bench.next_start(0, 2 * frame);
        bench.run_until(start + frame / 2);
        long frames_before = long(bench.ports[0].frame_starts.size());
        bench.poison_mem_reset = true;
        uint64_t from = bench.now;
        bench.set_reset(2, true);
        bench.run_for(20 * US);
        bench.first_cycle_pixel = true;
        bench.traffic = false;
        bench.set_reset(2, false);
        bench.run_for(200 * NS);
        bench.traffic = true;
        check.expect(bench.first_cycle_discards[0] >= 0 && bench.discard_pulses[0] == bench.first_cycle_discards[0] &&
                         bench.discard_pulses[1] == bench.first_cycle_discards[1],
                     "a pixel offered in the first cycle after the clk_mem reset was counted as discarded "
                     "(%ld and %ld discards, window_open %x, position_valid %x in that cycle)",
                     bench.discard_pulses[0] - bench.first_cycle_discards[0],
                     bench.discard_pulses[1] - bench.first_cycle_discards[1], bench.first_cycle_state & 3,
                     bench.first_cycle_state >> 2);
        bench.poison_mem_reset = false;
        mem_resets.push_back({from, bench.now + 2 * US});
        for (auto& port : bench.ports)
            port.uncounted.push_back({from - 1 * US, bench.now + 3 * US});
        bench.run_for(2 * frame);
        check.expect(long(bench.ports[0].frame_starts.size()) >= frames_before + 2,
                     "raster 0 lost its timing in a clk_mem reset");
    }
#else
    bench.run_for(frame / 4);
#endif

    // totals, compared in vertical blanking where no pixel is in flight
    bench.traffic = false;
    bench.run_for(frame / 2);
    check.expect(bench.next_start(0, 2 * frame) != 0, "raster 0 not running at the end");
    bench.run_for(5 * US);
    for (int view = 0; view < 2; view++) {
        Port& port = bench.ports[view];
        Producer& producer = bench.producers[view];
        long pulses = bench.underrun_pulses[view];
        check.expect(pulses <= port.substitutes + port.ambiguous &&
                         pulses >= port.substitutes - port.substitutes_in_window,
                     "view %d: %ld underrun pulses for %ld substituted pixels (%ld of them near a clk_mem reset)",
                     view, pulses, port.substitutes, port.substitutes_in_window);
        long discards = bench.discard_pulses[view];
        check.expect(discards >= producer.discards_expected &&
                         discards <= producer.discards_expected + producer.discards_uncertain,
                     "view %d: %ld late discards, expected %ld (up to %ld more near a reset)", view, discards,
                     producer.discards_expected, producer.discards_uncertain);
        check.expect(port.shown > 1000 && port.complete_frames >= 2, "view %d: only %ld pixels and %ld frames shown",
                     view, port.shown, port.complete_frames);
        long lines_expected = long(port.raster.v_total - port.raster.v_active_start);
        std::printf("view %d: %ld frames in sequence, %ld active lines seen (%ld a frame), %ld pixels shown, %ld "
                    "substituted, %ld underrun pulses, %ld late discards (%ld expected, %ld uncertain), %ld sent\n",
                    view, port.complete_frames, port.active_lines, lines_expected, port.shown, port.substitutes,
                    pulses, discards, producer.discards_expected, producer.discards_uncertain, producer.sent);
    }
    check.expect(bench.window_backwards == 0, "window end moved backwards %ld times", bench.window_backwards);
    check.expect(bench.window_too_far == 0, "window end more than DEPTH - 16 ahead %ld times", bench.window_too_far);
    check_boundaries(bench, mem_resets);
    check_positions(bench);

    return end_run(bench, seed);
}
