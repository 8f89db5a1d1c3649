#include <algorithm>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vsvm_registers.h"
#include "verilated.h"

#include "bits.h"
#include "clocks.h"
#include "twi_slave.h"

namespace {

constexpr uint64_t NS = 1000;
constexpr uint64_t US = 1000 * NS;
constexpr uint64_t SCK_HALF_PS = 50 * NS;  // 10 MHz, the interface limit
constexpr int CAMERA_BITS = 395;
constexpr int VIEW_BITS = 561;

Checker check("control");
Random rng(1);

// register map words, read from the register table
struct Word {
    uint32_t rw = 0, ro = 0, w1c = 0, w1s = 0, reset = 0;
    bool boundary = false;
    int sign_width = 0;
    std::string name;
};
std::map<uint32_t, Word> words;

int word_count(const std::string& description)
{
    static const std::pair<const char*, int> numbers[] = {{"(two words", 2}, {"(three words", 3}, {"(five words", 5},
                                                          {"(nine words", 9}};
    for (auto& [text, count] : numbers)
        if (description.find(text) != std::string::npos)
            return count;
    return 1;
}

bool load_register_table(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        return false;
    std::string line;
    std::getline(file, line);
    int rows = 0;
    while (std::getline(file, line)) {
        std::vector<std::string> cells;
        std::stringstream stream(line);
        std::string cell;
        while (cells.size() < 11 && std::getline(stream, cell, ','))
            cells.push_back(cell);
        std::string description;
        std::getline(stream, description);
        if (cells.size() < 11) {
            std::printf("FAIL control: unparsed register table line: %s\n", line.c_str());
            return false;
        }
        uint32_t address = std::stoul(cells[1], nullptr, 16);
        int count = std::stoi(cells[2]), stride = std::stoi(cells[3]);
        int msb = std::stoi(cells[5]), lsb = std::stoi(cells[6]);
        uint32_t reset = std::stoul(cells[8], nullptr, 0);
        uint32_t mask = uint32_t(((msb - lsb + 1) >= 32 ? ~0ull : ((1ull << (msb - lsb + 1)) - 1)) << lsb);
        for (int instance = 0; instance < count; instance++)
            for (int offset = 0; offset < word_count(description); offset++) {
                Word& word = words[address + instance * stride + offset];
                word.name = cells[0];
                if (cells[7] == "RW")
                    word.rw |= mask;
                else if (cells[7] == "RO")
                    word.ro |= mask;
                else if (cells[7] == "W1C")
                    word.w1c |= mask;
                else if (cells[7] == "W1S")
                    word.w1s |= mask;
                else {
                    std::printf("FAIL control: unknown access %s\n", cells[7].c_str());
                    return false;
                }
                word.reset |= (reset << lsb) & mask;
                word.boundary = cells[9] == "boundary";
                if (cells[10][0] == 's')
                    word.sign_width = msb + 1;
            }
        rows++;
    }
    return rows > 50;
}

uint32_t readback(const Word& word, uint32_t value)
{
    value &= word.rw;
    if (word.sign_width)
        value = uint32_t(int32_t(sign_extend(value, word.sign_width)));
    return value;
}

std::vector<uint32_t> shadow_addresses()
{
    std::vector<uint32_t> list;
    for (auto& [address, word] : words)
        if (word.boundary)
            list.push_back(address);
    return list;
}

// active set image from shadow words, fields in register order
struct ActiveImage {
    std::vector<uint32_t> bits;
    void put(int lsb, int width, uint64_t value) { set_bits(bits.data(), lsb, width, value); }
};

std::vector<uint32_t> expected_active(const std::map<uint32_t, uint32_t>& shadow)
{
    auto value = [&](uint32_t address) {
        auto found = shadow.find(address);
        return found == shadow.end() ? 0u : found->second;
    };
    std::vector<uint32_t> image((4 * CAMERA_BITS + 2 * VIEW_BITS + 31) / 32, 0);
    for (int camera = 0; camera < 4; camera++) {
        uint32_t base = 0x100 + 32 * camera;
        int at = camera * CAMERA_BITS;
        set_bits(image.data(), at + 0, 18, value(base + 21));
        for (int i = 0; i < 3; i++)
            set_bits(image.data(), at + 18 + 16 * i, 16, value(base + 18 + i));
        for (int i = 0; i < 5; i++)
            set_bits(image.data(), at + 66 + 18 * i, 18, value(base + 13 + i));
        set_bits(image.data(), at + 156, 18, value(base + 12));
        set_bits(image.data(), at + 174, 18, value(base + 11));
        set_bits(image.data(), at + 192, 20, value(base + 10));
        set_bits(image.data(), at + 212, 20, value(base + 9));
        for (int i = 0; i < 9; i++)
            set_bits(image.data(), at + 232 + 18 * i, 18, value(base + i));
        set_bits(image.data(), at + 394, 1, value(base + 22));
    }
    for (int view = 0; view < 2; view++) {
        uint32_t base = 0x200 + 64 * view;
        int at = 4 * CAMERA_BITS + view * VIEW_BITS;
        set_bits(image.data(), at + 0, 18, value(base + 27));
        set_bits(image.data(), at + 18, 18, value(base + 26));
        set_bits(image.data(), at + 36, 12, value(base + 25));
        set_bits(image.data(), at + 48, 24, value(base + 24));
        set_bits(image.data(), at + 72, 24, value(base + 23));
        for (int i = 0; i < 4; i++)
            set_bits(image.data(), at + 96 + 24 * i, 24, value(base + 22 - i));
        for (int i = 0; i < 2; i++) {
            set_bits(image.data(), at + 192 + 24 * i, 24, value(base + 17 + i));
            set_bits(image.data(), at + 240 + 24 * i, 24, value(base + 15 + i));
            set_bits(image.data(), at + 288 + 24 * i, 24, value(base + 13 + i));
        }
        set_bits(image.data(), at + 336, 20, value(base + 12));
        set_bits(image.data(), at + 356, 20, value(base + 11));
        set_bits(image.data(), at + 376, 20, value(base + 10));
        for (int i = 0; i < 9; i++)
            set_bits(image.data(), at + 396 + 18 * i, 18, value(base + 1 + i));
        set_bits(image.data(), at + 558, 2, value(base) & 3);
        set_bits(image.data(), at + 560, 1, (value(base) >> 4) & 1);
    }
    return image;
}

std::map<uint32_t, uint32_t> reset_shadow()
{
    std::map<uint32_t, uint32_t> shadow;
    for (uint32_t address : shadow_addresses())
        shadow[address] = words[address].reset;
    return shadow;
}

struct SpiFrame {
    uint64_t start_ps = 0, end_ps = 0;
    std::vector<uint64_t> word_done_ps;
    std::vector<uint32_t> received;
};

class Bench {
public:
    std::unique_ptr<Vsvm_registers> dut;
    Clock ctrl, mem;
    Scheduler scheduler;
    uint64_t now = 0;
    std::multimap<uint64_t, std::function<void()>> timed;

    // clk_ctrl side
    bool reset_ctrl_external = true;
    int reset_ctrl_release = 0;
    bool spi_cs_n = true;
    uint64_t cs_n_edge_ps = 0, last_sck_rise_ps = 0;
    bool previous_miso = false, previous_miso_oe = false;
    long ctrl_cycles = 0, domain_ctrl_cycles = 0;

    // clk_mem side
    bool reset_mem_external = true;
    bool reset_board = true;
    int reset_mem_release = 0;
    bool reset_mem_level = true;
    std::vector<uint64_t> boundary_requests;
    bool boundary_driven = false;
    long boundary_count = 0, boundary_applied_index = -1;
    std::vector<uint32_t> active_now, active_expected;
    bool swap_expected = false;
    long swaps = 0, registers_applied_pulses = 0;
    bool swap_in_previous_cycle = false;

    // counter stimulus
    bool events_on = false;
    int event_percent = 30;
    bool events_in_reset = false;
    long frame_boundaries = 0;
    long view_counts[2][6] = {};
    long camera_counts[3][4] = {};
    std::vector<std::pair<uint64_t, std::vector<long>>> count_history;
    uint32_t link_up = 0, camera_shown = 0, view_running = 0;
    uint32_t camera_period[4] = {53375, 53376, 53374, 53380};
    uint32_t sticky_causes = 0;
    bool first_cycle_event = false;

    // one cycle of chosen causes, and the times the interrupt and the clk_ctrl reset were last seen to assert
    bool cause_pending = false;
    uint16_t cause_view_bits = 0;
    uint8_t cause_invalid = 0, cause_dropped = 0;
    bool irq_n_previous = true, reset_ctrl_previous = true;
    uint64_t irq_fall_ps = 0, reset_ctrl_rise_ps = 0;

    // two-wire buses
    std::vector<TwiSlave> slaves;
    bool stretch_request = false;
    int stretch_bus = -1, stretch_falls = 0;
    uint64_t stretch_until = 0, stretch_high_ps = 0;
    bool previous_scl[6] = {true, true, true, true, true, true};
    uint64_t scl_edge_ps[6] = {};
    uint64_t scl_low_min = ~0ull, scl_low_max = 0, scl_high_min = ~0ull, scl_high_max = 0;
    int active_twi = -1;

    Bench(uint64_t ctrl_phase, uint64_t mem_phase)
        : dut(new Vsvm_registers), ctrl("clk_ctrl", 50000000, ctrl_phase), mem("clk_mem", 125000000, mem_phase)
    {
        scheduler.add(ctrl);
        scheduler.add(mem);
        for (int bus = 0; bus < 6; bus++)
            slaves.emplace_back(uint8_t(0x40 + bus));
        dut->spi_cs_n = 1;
        dut->spi_sck = 0;
        dut->spi_mosi = 0;
        dut->twi_scl_in = 0x3F;
        dut->twi_sda_in = 0x3F;
        dut->link_lock = 0;
        dut->reset_ctrl = 1;
        dut->reset_ctrl_board = 1;
        dut->reset_mem = 1;
        dut->reset_mem_board = 1;
        set_period();
        dut->eval();
        active_now = sample_active();
    }

    void set_period()
    {
        for (int camera = 0; camera < 4; camera++)
            dut->cam_period[camera] = camera_period[camera];
    }

    std::vector<uint32_t> sample_active() const
    {
        std::vector<uint32_t> image((4 * CAMERA_BITS + 2 * VIEW_BITS + 31) / 32, 0);
        for (int bit = 0; bit < 4 * CAMERA_BITS; bit += 32) {
            int width = std::min(32, 4 * CAMERA_BITS - bit);
            set_bits(image.data(), bit, width, get_bits(&dut->camera_registers[0], bit, width));
        }
        for (int bit = 0; bit < 2 * VIEW_BITS; bit += 32) {
            int width = std::min(32, 2 * VIEW_BITS - bit);
            set_bits(image.data(), 4 * CAMERA_BITS + bit, width, get_bits(&dut->view_registers[0], bit, width));
        }
        return image;
    }

    void at(uint64_t time, std::function<void()> action) { timed.emplace(time, std::move(action)); }

    void step()
    {
        uint64_t next_clock = std::min(ctrl.next_edge_ps(), mem.next_edge_ps());
        if (!timed.empty() && timed.begin()->first <= next_clock) {
            auto action = timed.begin()->second;
            now = timed.begin()->first;
            timed.erase(timed.begin());
            action();
            dut->eval();
            return;
        }
        auto edged = scheduler.advance();
        now = scheduler.now_ps;
        for (Clock* clock : edged) {
            if (clock == &ctrl)
                dut->clk_ctrl = ctrl.level;
            else
                dut->clk_mem = mem.level;
        }
        bool ctrl_rose = false, mem_rose = false;
        for (Clock* clock : edged) {
            ctrl_rose |= clock == &ctrl && ctrl.level;
            mem_rose |= clock == &mem && mem.level;
        }
        bool mem_boundary_sampled = dut->frame_boundary, mem_reset_sampled = dut->reset_mem;
        bool mem_board_sampled = dut->reset_mem_board;
        dut->eval();
        if (mem_rose)
            after_mem_edge(mem_boundary_sampled, mem_reset_sampled, mem_board_sampled);
        if (ctrl_rose)
            after_ctrl_edge();
        dut->eval();
    }

    void run_until(uint64_t time)
    {
        while (now < time)
            step();
    }

    void run_for(uint64_t duration) { run_until(now + duration); }

    // clk_ctrl edge, reset synchronizer and pin monitors
    void after_ctrl_edge()
    {
        ctrl_cycles++;
        domain_ctrl_cycles += dut->domain_reset_ctrl;
        bool reset_sampled = dut->reset_ctrl;
        if (irq_n_previous && !dut->irq_n)
            irq_fall_ps = now;
        irq_n_previous = dut->irq_n;
        bool source = reset_ctrl_external || dut->domain_reset_ctrl;
        if (source)
            reset_ctrl_release = 3;
        else if (reset_ctrl_release > 0)
            reset_ctrl_release--;
        dut->reset_ctrl = source || reset_ctrl_release > 0;
        dut->reset_ctrl_board = reset_ctrl_external;
        if (dut->reset_ctrl && !reset_ctrl_previous)
            reset_ctrl_rise_ps = now;
        reset_ctrl_previous = dut->reset_ctrl;

        // flops that start at random values settle in the first cycles of the power-up reset
        bool settled = ctrl_cycles >= 3;
        bool miso = dut->spi_miso, oe = dut->spi_miso_oe;
        if (settled && oe != previous_miso_oe && !(reset_sampled && !oe)) {
            uint64_t delay = now - cs_n_edge_ps;
            check.expect(delay >= 40 * NS && delay <= 60 * NS && oe == !spi_cs_n,
                         "spi_miso_oe %s %.1f ns after CS_N %s, expected 40 to 60 ns", oe ? "rose" : "fell",
                         delay / 1e3, spi_cs_n ? "rose" : "fell");
        }
        if (spi_cs_n && now - cs_n_edge_ps > 60 * NS && now > 2 * US)
            check.expect(!oe, "MISO driven %.1f ns after CS_N rose", (now - cs_n_edge_ps) / 1e3);
        if (oe && previous_miso_oe && miso != previous_miso) {
            uint64_t delay = now - last_sck_rise_ps;
            check.expect(delay >= 40 * NS && delay <= 60 * NS,
                         "MISO changed %.1f ns after the rising SCK edge, expected 40 to 60 ns", delay / 1e3);
        }
        previous_miso = miso;
        previous_miso_oe = oe;

        // two-wire lines with the slave pull-downs
        uint8_t scl = 0, sda = 0;
        for (int bus = 0; bus < 6; bus++) {
            bool scl_level = !((dut->twi_scl_oe >> bus) & 1);
            if (bus == stretch_bus && now < stretch_until)
                scl_level = false;
            bool sda_master = !((dut->twi_sda_oe >> bus) & 1);
            bool pull = slaves[bus].step(scl_level, sda_master);
            bool sda_level = sda_master && !pull;
            if (bus == stretch_bus && stretch_request && previous_scl[bus] && !scl_level && ++stretch_falls == 4) {
                stretch_until = now + 3 * US;
                stretch_request = false;
            }
            if (scl_level != previous_scl[bus]) {
                uint64_t length = now - scl_edge_ps[bus];
                if (bus == active_twi && scl_edge_ps[bus] && !(bus == stretch_bus)) {
                    if (scl_level) {
                        scl_low_min = std::min(scl_low_min, length);
                        scl_low_max = std::max(scl_low_max, length);
                    } else {
                        scl_high_min = std::min(scl_high_min, length);
                        scl_high_max = std::max(scl_high_max, length);
                    }
                }
                if (bus == stretch_bus && !scl_level && stretch_until && !stretch_high_ps &&
                    scl_edge_ps[bus] >= stretch_until - 20 * NS)
                    stretch_high_ps = length;
                scl_edge_ps[bus] = now;
            }
            previous_scl[bus] = scl_level;
            scl |= uint8_t(scl_level) << bus;
            sda |= uint8_t(sda_level) << bus;
            if (settled && bus != active_twi)
                check.expect(!((dut->twi_scl_oe >> bus) & 1) && !((dut->twi_sda_oe >> bus) & 1),
                             "two-wire master %d drives its lines while master %d is selected", bus, active_twi);
        }
        dut->twi_scl_in = scl;
        dut->twi_sda_in = sda;
        if (reset_sampled)
            check.expect((dut->twi_scl_oe == 0 && dut->twi_sda_oe == 0 && !dut->spi_miso_oe) || !settled,
                         "a two-wire or SPI output is driven while clk_ctrl is in reset");
    }

    // clk_mem edge, reset synchronizer, boundary, events and the active set
    void after_mem_edge(bool boundary_sampled, bool reset_sampled, bool board_sampled)
    {
        // active set changes only by a whole swap at a boundary, or by the board reset
        std::vector<uint32_t> active = sample_active();
        if (active != active_now) {
            if (board_sampled) {
                check.expect(active == expected_active(reset_shadow()),
                             "board reset did not return the active set to reset values");
            } else if (reset_sampled) {
                check.fail("a reset of clk_mem alone changed the active set");
            } else {
                check.expect(boundary_sampled, "active set changed without a frame boundary");
                check.expect(swap_expected, "active set changed with no commit pending");
                bool whole = active == active_expected;
                check.expect(whole, "active set after the swap is neither the old nor the committed set");
                if (!whole)
                    for (size_t bit = 0; bit < active.size() * 32; bit++)
                        if (((active[bit / 32] ^ active_expected[bit / 32]) >> (bit % 32)) & 1) {
                            std::printf("  first differing active bit %zu\n", bit);
                            break;
                        }
                swaps++;
                swap_expected = false;
                boundary_applied_index = boundary_count;
            }
            active_now = active;
        } else if (boundary_sampled && !reset_sampled && swap_expected && active_expected == active_now) {
            boundary_applied_index = boundary_count;
            swap_expected = false;
            swaps++;
        }
        if (dut->registers_applied)
            registers_applied_pulses++;
        if (boundary_sampled && !reset_sampled)
            boundary_count++;

        // reset synchronizer of clk_mem
        bool source = reset_mem_external || dut->domain_reset_mem;
        dut->reset_mem_board = reset_board;
        if (source)
            reset_mem_release = 3;
        else if (reset_mem_release > 0)
            reset_mem_release--;
        bool next_reset = source || reset_mem_release > 0;

        // frame boundary requests
        bool boundary = false;
        if (!boundary_requests.empty() && boundary_requests.front() <= now) {
            boundary_requests.erase(boundary_requests.begin());
            boundary = true;
        }

        // event pulses, counted only where the counters are out of reset
        uint16_t view_bits = 0;
        uint8_t valid = 0, invalid = 0, dropped = 0;
        bool drive = events_on && (!next_reset || events_in_reset);
        if (drive) {
            for (int view = 0; view < 2; view++)
                for (int event = 0; event < 6; event++)
                    if (rng.chance(event_percent))
                        view_bits |= uint16_t(1u << (view * 6 + event));
            for (int camera = 0; camera < 4; camera++) {
                valid |= uint8_t(rng.chance(event_percent)) << camera;
                invalid |= uint8_t(rng.chance(event_percent / 3)) << camera;
                dropped |= uint8_t(rng.chance(event_percent / 3)) << camera;
            }
            if (rng.chance(event_percent / 10) && boundary_requests.empty())
                boundary = true;
        }
        if (first_cycle_event && reset_mem_level && !next_reset) {
            view_bits = 0xFFF;
            valid = invalid = dropped = 0xF;
            first_cycle_event = false;
        }
        if (cause_pending && !next_reset) {
            view_bits |= cause_view_bits;
            invalid |= cause_invalid;
            dropped |= cause_dropped;
            cause_pending = false;
        }
        if (!next_reset) {
            for (int view = 0; view < 2; view++)
                for (int event = 0; event < 6; event++)
                    view_counts[view][event] += (view_bits >> (view * 6 + 5 - event)) & 1;
            for (int camera = 0; camera < 4; camera++) {
                camera_counts[0][camera] += (valid >> camera) & 1;
                camera_counts[1][camera] += (invalid >> camera) & 1;
                camera_counts[2][camera] += (dropped >> camera) & 1;
            }
            frame_boundaries += boundary;
            for (int view = 0; view < 2; view++)
                if ((view_bits >> (view * 6 + 5)) & 1)
                    sticky_causes |= 1u << (1 + view);
            sticky_causes |= uint32_t(invalid) << 4 | uint32_t(dropped) << 8;
        }
        dut->view_events = view_bits;
        dut->cam_frame_valid = valid;
        dut->cam_frame_invalid = invalid;
        dut->cam_dropped = dropped;
        dut->frame_boundary = boundary;
        dut->link_up = link_up;
        dut->camera_shown = camera_shown;
        dut->view_running = view_running;
        set_period();
        dut->reset_mem = next_reset;
        reset_mem_level = next_reset;
        if (drive && (mem.half_index % 64) == 1)
            count_history.push_back({now, snapshot_counts()});
    }

    std::vector<long> snapshot_counts() const
    {
        std::vector<long> counts;
        counts.push_back(frame_boundaries);
        for (int view = 0; view < 2; view++)
            for (int event = 0; event < 6; event++)
                counts.push_back(view_counts[view][event]);
        for (int kind = 0; kind < 3; kind++)
            for (int camera = 0; camera < 4; camera++)
                counts.push_back(camera_counts[kind][camera]);
        return counts;
    }

    // asynchronous SPI master, SCK at 10 MHz with its own phase
    SpiFrame spi_frame(bool read, uint32_t address, const std::vector<uint32_t>& data, size_t read_words,
                       uint64_t start = 0, int cut_after_bits = -1)
    {
        SpiFrame frame;
        std::vector<bool> bits;
        auto push = [&](uint32_t value, int width) {
            for (int bit = width - 1; bit >= 0; bit--)
                bits.push_back((value >> bit) & 1u);
        };
        push(read ? 0x03 : 0x02, 8);
        push(address, 16);
        size_t data_from = bits.size();
        if (read) {
            push(0, 8);
            data_from = bits.size();
            push(0, int(32 * read_words));
        } else {
            for (uint32_t word : data)
                push(word, 32);
        }
        if (cut_after_bits >= 0)
            bits.resize(size_t(cut_after_bits));
        frame.start_ps = start ? start : now + 100 * NS + rng.below(400 * NS);
        frame.received.assign(read_words, 0);
        auto record = std::make_shared<SpiFrame>(frame);
        uint64_t t = frame.start_ps;
        at(t, [this, first = bool(bits[0])] {
            spi_cs_n = false;
            cs_n_edge_ps = now;
            dut->spi_cs_n = 0;
            dut->spi_mosi = first;
        });
        for (size_t index = 0; index < bits.size(); index++) {
            uint64_t rise = t + SCK_HALF_PS + index * 2 * SCK_HALF_PS;
            bool capture = read && index >= data_from;
            size_t position = index - data_from;
            at(rise, [this, record, capture, position] {
                if (capture) {
                    record->received[position / 32] =
                        (record->received[position / 32] << 1) | (dut->spi_miso_oe && dut->spi_miso ? 1u : 0u);
                    check.expect(dut->spi_miso_oe, "MISO not driven during a read data bit");
                } else if (dut->spi_miso_oe) {
                    check.expect(!dut->spi_miso, "MISO high during the header or turnaround");
                }
                dut->spi_sck = 1;
                last_sck_rise_ps = now;
            });
            if (!read && index >= data_from && (index - data_from) % 32 == 31)
                frame.word_done_ps.push_back(rise);
            at(rise + SCK_HALF_PS, [this, next = index + 1 < bits.size() ? bool(bits[index + 1]) : false] {
                dut->spi_sck = 0;
                dut->spi_mosi = next;
            });
        }
        frame.end_ps = t + bits.size() * 2 * SCK_HALF_PS + SCK_HALF_PS;
        at(frame.end_ps, [this] {
            spi_cs_n = true;
            cs_n_edge_ps = now;
            dut->spi_cs_n = 1;
        });
        record->word_done_ps = frame.word_done_ps;
        record->start_ps = frame.start_ps;
        record->end_ps = frame.end_ps;
        pending_frame = record;
        return frame;
    }

    std::shared_ptr<SpiFrame> pending_frame;

    SpiFrame finish_frame()
    {
        run_until(pending_frame->end_ps + 100 * NS);
        return *pending_frame;
    }

    void write(uint32_t address, std::vector<uint32_t> data)
    {
        spi_frame(false, address, data, 0);
        finish_frame();
    }

    std::vector<uint32_t> read(uint32_t address, size_t count)
    {
        spi_frame(true, address, {}, count);
        return finish_frame().received;
    }

    uint32_t read(uint32_t address) { return read(address, 1)[0]; }

    void boundary_at(uint64_t time) { boundary_requests.push_back(time); }

    // waits for the commit to end, up to a limit
    bool wait_commit_done(uint64_t limit)
    {
        uint64_t end = now + limit;
        while (now < end)
            if ((read(0x002) & 1) == 0)
                return true;
        return false;
    }

    void reset_ctrl_pulse(int cycles)
    {
        reset_ctrl_external = true;
        for (long start = ctrl_cycles; ctrl_cycles < start + cycles;)
            step();
        reset_ctrl_external = false;
    }
};

std::map<uint32_t, uint32_t> random_shadow()
{
    std::map<uint32_t, uint32_t> shadow;
    for (uint32_t address : shadow_addresses())
        shadow[address] = uint32_t(rng.next());
    return shadow;
}

// writes a shadow image block by block, with auto-increment
void write_shadow(Bench& bench, const std::map<uint32_t, uint32_t>& values)
{
    for (uint32_t base : {0x100u, 0x120u, 0x140u, 0x160u, 0x200u, 0x240u}) {
        std::vector<uint32_t> data;
        uint32_t length = base >= 0x200 ? 28 : 23;
        for (uint32_t offset = 0; offset < length; offset++)
            data.push_back(values.at(base + offset));
        bench.write(base, data);
    }
}

std::map<uint32_t, uint32_t> masked(const std::map<uint32_t, uint32_t>& values)
{
    std::map<uint32_t, uint32_t> result;
    for (auto& [address, value] : values)
        result[address] = value & words[address].rw;
    return result;
}

bool compare_shadow(Bench& bench, const std::map<uint32_t, uint32_t>& values, const char* when)
{
    bool same = true;
    for (uint32_t base : {0x100u, 0x120u, 0x140u, 0x160u, 0x200u, 0x240u}) {
        uint32_t length = base >= 0x200 ? 64 : 32;
        auto data = bench.read(base, length);
        for (uint32_t offset = 0; offset < length; offset++) {
            uint32_t address = base + offset;
            auto found = words.find(address);
            uint32_t expected = found == words.end() ? 0 : readback(found->second, values.at(address));
            same &= check.expect(data[offset] == expected, "%s: 0x%03x reads %08x, expected %08x", when, address,
                                 data[offset], expected);
        }
    }
    return same;
}

std::map<uint32_t, uint32_t> with_unmapped(std::map<uint32_t, uint32_t> values)
{
    for (uint32_t base : {0x100u, 0x120u, 0x140u, 0x160u, 0x200u, 0x240u})
        for (uint32_t offset = 0; offset < (base >= 0x200 ? 64u : 32u); offset++)
            values.emplace(base + offset, 0);
    return values;
}

// register bus frames, reset values and unmapped words
void test_bus(Bench& bench)
{
    check.expect(bench.read(0x000) == 0x53564D31, "ID reads %08x", bench.read(0x000));

    compare_shadow(bench, with_unmapped(reset_shadow()), "reset value");
    auto ids = bench.read(0x000, 8);
    for (uint32_t address = 0; address < 8; address++) {
        uint32_t expected = address == 0 ? 0x53564D31 : 0;
        check.expect(ids[address] == expected, "0x%03x reads %08x in a burst, expected %08x", address,
                     ids[address], expected);
    }

    // writes across whole blocks, unmapped words in them included
    auto values = random_shadow();
    std::map<uint32_t, uint32_t> full;
    for (uint32_t base : {0x100u, 0x120u, 0x140u, 0x160u, 0x200u, 0x240u}) {
        std::vector<uint32_t> data;
        for (uint32_t offset = 0; offset < (base >= 0x200 ? 64u : 32u); offset++) {
            uint32_t value = uint32_t(rng.next());
            data.push_back(value);
            full[base + offset] = value;
        }
        bench.write(base, data);
    }
    for (auto& [address, value] : full)
        if (!words.count(address))
            value = 0;
    compare_shadow(bench, full, "auto-increment write");

    // unmapped reads and writes, some of them aliases of mapped words in a partial decode
    std::vector<uint32_t> unmapped = {0x007, 0x009, 0x00F, 0x016, 0x01F, 0x030, 0x03F, 0x043, 0x058, 0x05F, 0x064,
                                      0x0FF, 0x117, 0x11F, 0x180, 0x1A1, 0x1FF, 0x21C, 0x23F, 0x280, 0x2C1, 0x300,
                                      0x317, 0x380, 0x3A0, 0x400, 0x500, 0x900, 0x1100, 0x8000, 0x8200, 0xFFFF};
    for (uint32_t address : unmapped) {
        check.expect(!words.count(address), "0x%04x is in the register table", address);
        bench.write(address, {uint32_t(rng.next()) | 0x10});
        check.expect(bench.read(address) == 0, "unmapped 0x%04x reads nonzero after a write", address);
    }
    auto burst = bench.read(0xFFFE, 2);
    check.expect(burst[0] == 0 && burst[1] == 0, "unmapped burst at 0xFFFE reads %08x %08x", burst[0], burst[1]);
    compare_shadow(bench, full, "after unmapped writes");
    bench.write(0x000, {0x12345678});
    check.expect(bench.read(0x000) == 0x53564D31, "ID changed by a write");

    // a frame cut short keeps the complete words and drops the partial one
    bench.spi_frame(false, 0x217, {0x00AABBCC, 0x00DDEEFF}, 0, 0, 24 + 32 + 20);
    bench.finish_frame();
    auto pair = bench.read(0x217, 2);
    check.expect(pair[0] == 0xAABBCC && pair[1] == readback(words[0x218], full[0x218]),
                 "cut frame: %08x %08x, expected 00aabbcc and the old value", pair[0], pair[1]);

    // now registers
    bench.write(0x060, {0xF, 0x5, 0xA, 0x9});
    check.expect(bench.dut->cam_config == 0x9A5F, "cam_config %04x after CAM_CONFIG writes", bench.dut->cam_config);
    auto config = bench.read(0x060, 4);
    check.expect(config[0] == 0xF && config[1] == 5 && config[2] == 0xA && config[3] == 9, "CAM_CONFIG reads back");
    bench.write(0x060, {0, 0, 0, 0});
    bench.dut->link_lock = 0x2D;
    bench.run_for(200 * NS);
    for (int link = 0; link < 6; link++) {
        bench.write(0x042 + 4 * link, {0xFFFFFFFF});
        check.expect(((bench.dut->link_pdb >> link) & 1) == 1, "link_pdb %d not set", link);
        uint32_t value = bench.read(0x042 + 4 * link);
        check.expect(value == (1u | ((0x2Du >> link) & 1) << 8), "LINK_CONTROL %d reads %08x", link, value);
    }
}

// DOMAIN_RESET levels and the clk_ctrl pulse
void test_domain_reset(Bench& bench, std::map<uint32_t, uint32_t>& shadow)
{
    bench.write(0x006, {0xF6});
    auto& dut = bench.dut;
    check.expect(!dut->domain_reset_mem && dut->domain_reset_pix0 && dut->domain_reset_pix1 &&
                     dut->domain_reset_cam == 0xF && !dut->domain_reset_ctrl,
                 "DOMAIN_RESET levels after writing 0xf6");
    check.expect(bench.read(0x006) == 0xF6, "DOMAIN_RESET reads %08x", bench.read(0x006));
    bench.write(0x006, {0x14});
    check.expect(!dut->domain_reset_pix0 && dut->domain_reset_pix1 && dut->domain_reset_cam == 1,
                 "DOMAIN_RESET levels after writing 0x14");

    // the ctrl bit is a pulse that clears the shadow and this register
    bench.write(0x217, {0x00123456});
    bool seen_reset = false;
    bench.spi_frame(false, 0x006, {0x100}, 0);
    bench.domain_ctrl_cycles = 0;
    while (bench.now < bench.pending_frame->end_ps + 100 * NS) {
        bench.step();
        seen_reset |= dut->reset_ctrl;
    }
    bench.run_for(8 * US);
    check.expect(seen_reset, "writing DOMAIN_RESET.ctrl did not reset clk_ctrl");
    check.expect(bench.domain_ctrl_cycles >= 1 && bench.domain_ctrl_cycles <= 8,
                 "domain_reset_ctrl high for %ld clk_ctrl cycles, expected a pulse of about four",
                 bench.domain_ctrl_cycles);
    check.expect(bench.read(0x006) == 0 && !dut->domain_reset_pix1 && dut->domain_reset_cam == 0,
                 "DOMAIN_RESET not cleared by its ctrl pulse");
    shadow = reset_shadow();
    compare_shadow(bench, with_unmapped(shadow), "after DOMAIN_RESET.ctrl");
}

// commit, refused writes and the whole swap
void test_commit(Bench& bench)
{
    auto set_a = random_shadow();
    write_shadow(bench, set_a);
    check.expect(bench.read(0x002) == 0 && bench.read(0x001) == 0, "commit reads busy before COMMIT");
    bench.write(0x005, {0xF});
    bench.write(0x003, {0xFFF});

    bench.active_expected = expected_active(masked(set_a));
    bench.swap_expected = true;
    bench.write(0x001, {1});
    check.expect((bench.read(0x002) & 1) == 1, "STATUS.commit_busy not set by COMMIT");
    check.expect(bench.read(0x001) == 1, "COMMIT does not read 1 while pending");
    check.expect((bench.read(0x003) & 1) == 0, "STICKY.write_refused set before a refused write");

    // writes while frozen are refused and leave the shadow
    auto set_b = random_shadow();
    write_shadow(bench, set_b);
    bench.write(0x101, {0x3FFFF});
    bench.write(0x001, {1});
    compare_shadow(bench, with_unmapped(masked(set_a)), "shadow while frozen");
    check.expect((bench.read(0x003) & 1) == 1, "STICKY.write_refused not set by a refused write");
    check.expect(((bench.read(0x005) >> 3) & 1) == 1, "IRQ_STATUS bit 3 not set by a refused write");
    check.expect(bench.swaps == 0, "active set swapped before a boundary");
    check.expect((bench.read(0x002) & 1) == 1, "commit_busy cleared before the boundary");

    uint64_t boundary = bench.now + 2 * US;
    bench.boundary_at(boundary);
    bench.run_for(4 * US);
    check.expect(bench.swaps == 1, "committed set not swapped at the boundary");
    check.expect(bench.registers_applied_pulses == 1, "registers_applied pulsed %ld times",
                 bench.registers_applied_pulses);
    check.expect(bench.wait_commit_done(20 * US), "commit_busy still set 20 us after the swap");
    check.expect((bench.read(0x005) & 1) == 1, "IRQ_STATUS bit 0 not set by the apply");
    bench.write(0x003, {1});
    check.expect((bench.read(0x003) & 1) == 0, "STICKY.write_refused not cleared by writing 1");

    // writable again, and the refusal ended
    bench.write(0x101, {0x12345});
    check.expect(bench.read(0x101) == readback(words[0x101], 0x12345), "shadow write refused after the commit");
    bench.write(0x101, {set_a[0x101]});
    bench.run_for(30 * US);
    check.expect((bench.read(0x003) & 1) == 0, "STICKY.write_refused set without a refused write");
}

// a commit shortly before, at and after a boundary
void test_commit_timing(Bench& bench)
{
    struct Trial {
        int64_t offset_ns;
        int rule;  // 0 this boundary, 1 the following, 2 either
    };
    const Trial trials[] = {{-1000, 1}, {-200, 1}, {-16, 1}, {-8, 1}, {0, 1}, {8, 2}, {40, 2}, {200, 2},
                            {1000, 2}, {2000, 2}, {2600, 0}, {4000, 0}, {-40, 1}, {16, 2}};
    int index = 0;
    for (auto& trial : trials) {
        index++;
        uint32_t cap = uint32_t(0x100 + index);
        bench.write(0x219, {cap});
        std::map<uint32_t, uint32_t> shadow;
        // expected image from the shadow as read back
        for (uint32_t base : {0x100u, 0x120u, 0x140u, 0x160u, 0x200u, 0x240u}) {
            auto block = bench.read(base, base >= 0x200 ? 64 : 32);
            for (uint32_t offset = 0; offset < block.size(); offset++)
                if (words.count(base + offset))
                    shadow[base + offset] = block[offset] & words[base + offset].rw;
        }
        bench.active_expected = expected_active(shadow);
        bench.swap_expected = true;
        long boundary_before = bench.boundary_count;
        SpiFrame frame = bench.spi_frame(false, 0x001, {1}, 0);
        uint64_t done = frame.word_done_ps[0];
        uint64_t first = uint64_t(int64_t(done) + trial.offset_ns * int64_t(NS));
        bench.boundary_at(first);
        bench.boundary_at(first + 30 * US);
        bench.finish_frame();
        bench.run_until(first + 40 * US);
        long applied = bench.boundary_applied_index - boundary_before;
        bool ok = bench.swaps > 0 && !bench.swap_expected &&
                  (trial.rule == 2 ? (applied == 0 || applied == 1) : applied == trial.rule);
        check.expect(ok, "COMMIT completing %lld ns before the boundary applied at boundary %ld, expected %s",
                     (long long)trial.offset_ns, applied,
                     trial.rule == 0 ? "that one" : trial.rule == 1 ? "the following one" : "either");
        check.expect(bench.wait_commit_done(20 * US), "commit did not end");
        bench.swap_expected = false;
    }
}

// clk_ctrl reset during the copy and while waiting, and clk_mem reset while pending
void test_commit_resets(Bench& bench)
{
    auto old_active = bench.active_now;
    for (uint64_t delay : {300 * NS, 1 * US, 10 * US}) {
        auto set = random_shadow();
        write_shadow(bench, set);
        bench.swap_expected = false;
        uint64_t irq_before = bench.read(0x005);
        bench.write(0x005, {irq_before});
        SpiFrame frame = bench.spi_frame(false, 0x001, {1}, 0);
        bench.run_until(frame.word_done_ps[0] + delay);
        bench.reset_ctrl_pulse(4);
        bench.run_for(7 * US);
        bench.boundary_at(bench.now + 1 * US);
        bench.boundary_at(bench.now + 40 * US);
        bench.run_for(60 * US);
        check.expect(bench.active_now == old_active, "clk_ctrl reset %llu ns after COMMIT changed the active set",
                     (unsigned long long)(delay / NS));
        check.expect((bench.read(0x002) & 1) == 0, "commit_busy set after a clk_ctrl reset");
        check.expect((bench.read(0x005) & 1) == 0, "apply-done raised after a clk_ctrl reset during the copy");
        compare_shadow(bench, with_unmapped(reset_shadow()), "shadow after a clk_ctrl reset");
    }

    // clk_ctrl reset right after the swap
    auto set = random_shadow();
    write_shadow(bench, set);
    bench.write(0x005, {0xF});
    bench.active_expected = expected_active(masked(set));
    bench.swap_expected = true;
    bench.write(0x001, {1});
    bench.boundary_at(bench.now + 4 * US);
    while (bench.swap_expected && bench.now < bench.pending_frame->end_ps + 20 * US)
        bench.step();
    check.expect(!bench.swap_expected, "committed set not applied");
    bench.reset_ctrl_pulse(4);
    bench.run_for(8 * US);
    check.expect(bench.active_now == expected_active(masked(set)), "clk_ctrl reset after the swap undid it");
    check.expect((bench.read(0x005) & 1) == 0, "apply-done raised after a clk_ctrl reset that followed the swap");
    check.expect((bench.read(0x002) & 1) == 0, "commit_busy stuck after a clk_ctrl reset that followed the swap");

    // clk_mem reset alone while a commit is pending: the active set stays, the commit is applied at the
    // first boundary after the reset
    auto kept = bench.active_now;
    auto next = random_shadow();
    write_shadow(bench, next);
    bench.write(0x001, {1});
    bench.run_for(5 * US);
    bench.reset_mem_external = true;
    bench.run_for(2 * US);
    check.expect(bench.active_now == kept, "a reset of clk_mem alone changed the active set");
    check.expect((bench.read(0x002) & 1) == 1, "commit_busy cleared by a clk_mem reset");
    bench.reset_mem_external = false;
    bench.active_expected = expected_active(masked(next));
    bench.swap_expected = true;
    bench.run_for(10 * US);
    check.expect(bench.swap_expected, "pending commit applied without a boundary after clk_mem reset");
    bench.boundary_at(bench.now + 1 * US);
    bench.run_for(10 * US);
    check.expect(!bench.swap_expected, "pending commit not applied at the first boundary after clk_mem reset");
    check.expect(bench.wait_commit_done(20 * US), "commit did not end after clk_mem reset");
}

// the board reset returns the active set to its reset values, which a clk_mem reset alone does not
void test_board_reset(Bench& bench)
{
    if (bench.active_now == expected_active(reset_shadow())) {
        auto set = random_shadow();
        write_shadow(bench, set);
        bench.active_expected = expected_active(masked(set));
        bench.swap_expected = true;
        bench.write(0x001, {1});
        bench.boundary_at(bench.now + 10 * US);
        bench.run_for(30 * US);
        check.expect(!bench.swap_expected, "set before the board reset not applied");
    }
    bench.reset_board = true;
    bench.reset_ctrl_external = true;
    bench.reset_mem_external = true;
    bench.run_for(2 * US);
    check.expect(bench.active_now == expected_active(reset_shadow()), "board reset kept the active set");
    bench.reset_board = false;
    bench.reset_ctrl_external = false;
    bench.reset_mem_external = false;
    bench.run_for(10 * US);
}

// counters, STICKY, STATUS and the interrupt through the snapshot crossing
void test_counters(Bench& bench)
{
    auto read_counts = [&](std::vector<long>& values) {
        values.clear();
        auto head = bench.read(0x008, 1);
        values.push_back(head[0]);
        for (int view = 0; view < 2; view++) {
            auto block = bench.read(0x010 + 8 * view, 6);
            for (auto value : block)
                values.push_back(value);
        }
        std::vector<long> cameras[3];
        for (int camera = 0; camera < 4; camera++) {
            auto block = bench.read(0x020 + 4 * camera, 3);
            for (int kind = 0; kind < 3; kind++)
                cameras[kind].push_back(block[kind]);
        }
        for (int kind = 0; kind < 3; kind++)
            for (auto value : cameras[kind])
                values.push_back(value);
    };
    const char* names[] = {"FRAME_COUNT", "VIEW_UNDERRUN 0", "VIEW_SUBSTITUTED 0", "VIEW_LATE_SKIPPED 0",
                           "VIEW_CAPPED 0", "VIEW_LATE_DISCARDED 0", "VIEW_GRAY 0", "VIEW_UNDERRUN 1",
                           "VIEW_SUBSTITUTED 1", "VIEW_LATE_SKIPPED 1", "VIEW_CAPPED 1", "VIEW_LATE_DISCARDED 1",
                           "VIEW_GRAY 1", "CAM_FRAMES_VALID 0", "CAM_FRAMES_VALID 1", "CAM_FRAMES_VALID 2",
                           "CAM_FRAMES_VALID 3", "CAM_FRAMES_INVALID 0", "CAM_FRAMES_INVALID 1",
                           "CAM_FRAMES_INVALID 2", "CAM_FRAMES_INVALID 3", "CAM_DROPPED 0", "CAM_DROPPED 1",
                           "CAM_DROPPED 2", "CAM_DROPPED 3"};

    // DOMAIN_RESET.mem holds clk_mem, the mirror keeps its last values meanwhile
    bench.run_for(30 * US);
    uint32_t mirrored = bench.read(0x008);
    bench.write(0x006, {1});
    bench.run_for(1 * US);
    check.expect(bench.dut->reset_mem, "DOMAIN_RESET.mem did not reset clk_mem");
    bench.events_on = true;
    bench.events_in_reset = true;
    bench.boundary_at(bench.now + 1 * US);
    bench.run_for(3 * US);
    uint32_t during = bench.read(0x008);
    check.expect(during == mirrored, "FRAME_COUNT read in clk_mem reset gives %u, the value last mirrored was %u",
                 during, mirrored);

    // counts start at 0 after the reset, and events in its first cycle are kept
    bench.events_on = false;
    bench.frame_boundaries = 0;
    std::memset(bench.view_counts, 0, sizeof bench.view_counts);
    std::memset(bench.camera_counts, 0, sizeof bench.camera_counts);
    bench.first_cycle_event = true;
    bench.write(0x006, {0});
    bench.run_for(30 * US);
    check.expect(!bench.first_cycle_event, "no event driven in the first cycle after the clk_mem reset");
    std::vector<long> values;
    read_counts(values);
    auto expected = bench.snapshot_counts();
    for (size_t index = 0; index < values.size(); index++)
        check.expect(values[index] == expected[index] && expected[index] <= 1,
                     "%s reads %ld after a clk_mem reset and one event in its first cycle, expected %ld",
                     names[index], values[index], expected[index]);

    // traffic, reads during it must be no older than the crossing allows
    bench.write(0x003, {0xFFF});
    bench.write(0x005, {0xF});
    bench.events_on = true;
    bench.events_in_reset = false;
    bench.count_history.clear();
    bench.link_up = 0x5;
    bench.camera_shown = 0x3;
    bench.view_running = 0x2;
    for (int round = 0; round < 3; round++) {
        uint64_t start = bench.now;
        read_counts(values);
        uint64_t end = bench.now;
        std::vector<long> low, high = bench.snapshot_counts();
        for (auto& [time, counts] : bench.count_history)
            if (time + 21 * US <= start)
                low = counts;
        if (low.empty())
            low.assign(high.size(), 0);
        for (size_t index = 0; index < values.size(); index++)
            check.expect(values[index] >= low[index] && values[index] <= high[index],
                         "%s read during traffic gives %ld, outside %ld to %ld", names[index], values[index],
                         low[index], high[index]);
        (void)end;
        bench.camera_period[round % 4] += 17;
    }
    bench.events_on = false;
    bench.run_for(30 * US);
    read_counts(values);
    expected = bench.snapshot_counts();
    for (size_t index = 0; index < values.size(); index++)
        check.expect(values[index] == expected[index], "%s reads %ld, expected %ld", names[index], values[index],
                     expected[index]);
    check.expect(expected[0] > 20 && expected[1] > 200, "too few events driven (%ld, %ld)", expected[0],
                 expected[1]);
    for (int camera = 0; camera < 4; camera++) {
        uint32_t period = bench.read(0x023 + 4 * camera);
        check.expect(period == bench.camera_period[camera], "CAM_PERIOD %d reads %u, expected %u", camera, period,
                     bench.camera_period[camera]);
    }
    uint32_t sticky = bench.read(0x003);
    check.expect(sticky == bench.sticky_causes, "STICKY reads %03x, expected %03x", sticky, bench.sticky_causes);
    uint32_t status = bench.read(0x002);
    check.expect((status & 0x3FF0) == (0x5u << 4 | 0x3u << 8 | 0x2u << 12), "STATUS reads %08x", status);
    uint32_t irq = bench.read(0x005);
    check.expect((irq & 0xE) == 0xE, "IRQ_STATUS reads %x, expected boundary, camera state and sticky set", irq);

    // interrupt pin against IRQ_STATUS and IRQ_ENABLE
    bench.write(0x004, {0});
    bench.run_for(1 * US);
    check.expect(bench.dut->irq_n, "IRQ_N low with IRQ_ENABLE 0");
    for (int cause = 1; cause < 4; cause++) {
        bench.write(0x004, {1u << cause});
        bench.run_for(1 * US);
        check.expect(!bench.dut->irq_n, "IRQ_N high with cause %d set and enabled", cause);
        bench.write(0x004, {0});
    }
    bench.write(0x003, {0xFFF});
    bench.write(0x005, {0xF});
    bench.run_for(30 * US);
    check.expect(bench.read(0x005) == 0 && bench.read(0x003) == 0, "causes not cleared by writing 1");
    bench.write(0x004, {0xF});
    bench.run_for(30 * US);
    check.expect(bench.dut->irq_n, "IRQ_N low with no cause set");
    bench.camera_shown = 0x7;
    bench.run_for(3 * US);
    check.expect(!bench.dut->irq_n && ((bench.read(0x005) >> 2) & 1), "camera_shown change raised no interrupt");
    bench.write(0x005, {0x4});
    bench.run_for(1 * US);
    check.expect(bench.dut->irq_n, "IRQ_N stays low after its cause was cleared");
    bench.boundary_at(bench.now + 100 * NS);
    bench.run_for(3 * US);
    check.expect(!bench.dut->irq_n && ((bench.read(0x005) >> 1) & 1), "frame boundary raised no interrupt");
    bench.write(0x005, {0xF});
    bench.write(0x004, {0});
}

// two-wire write, read, missing acknowledge and clock stretching
void test_twi(Bench& bench)
{
    auto start = [&](int master, uint32_t device, bool read, uint32_t reg, uint32_t data) {
        bench.active_twi = master;
        bench.write(0x040 + 4 * master, {device | uint32_t(read) << 7 | reg << 8 | data << 16 | 1u << 31});
        check.expect((bench.read(0x041 + 4 * master) >> 8) & 1, "TWI_STATUS.busy not set after start");
    };
    auto wait_idle = [&](int master) {
        for (int poll = 0; poll < 200; poll++) {
            bench.run_for(20 * US);
            uint32_t status = bench.read(0x041 + 4 * master);
            if (!((status >> 8) & 1)) {
                bench.active_twi = -1;
                return status;
            }
        }
        check.fail("two-wire master %d still busy after 4 ms", master);
        bench.active_twi = -1;
        return 0xFFFFFFFFu;
    };

    bench.active_twi = 2;
    bench.write(0x040 + 4 * 2, {0x42 | 0x33u << 8 | 0xC5u << 16 | 1u << 31});
    bench.write(0x040 + 4 * 2, {0x42 | 0x34u << 8 | 0x11u << 16 | 1u << 31});
    uint32_t status = wait_idle(2);
    check.expect(!((status >> 9) & 1), "write to a present device reported NACK");
    check.expect(bench.slaves[2].registers[0x33] == 0xC5 && bench.slaves[2].writes == 1,
                 "slave register 0x33 holds %02x after the write (%ld writes)", bench.slaves[2].registers[0x33],
                 bench.slaves[2].writes);
    check.expect(!bench.slaves[2].registers.count(0x34), "TWI_CONTROL write while busy was not ignored");
    check.expect(bench.scl_low_min >= 5 * US - 60 * NS && bench.scl_high_min >= 5 * US - 60 * NS &&
                     bench.scl_low_max <= 5 * US + 80 * NS,
                 "SCL low %.2f to %.2f us, high from %.2f us, expected 5 us each", bench.scl_low_min / 1e6,
                 bench.scl_low_max / 1e6, bench.scl_high_min / 1e6);
    std::printf("SCL low %.3f to %.3f us, high %.3f to %.3f us\n", bench.scl_low_min / 1e6, bench.scl_low_max / 1e6,
                bench.scl_high_min / 1e6, bench.scl_high_max / 1e6);

    bench.slaves[5].registers[0x80] = 0x5A;
    start(5, 0x45, true, 0x80, 0);
    status = wait_idle(5);
    check.expect((status & 0x3FF) == 0x5A, "two-wire read returns %03x, expected 05a with no NACK", status & 0x3FF);
    check.expect(bench.slaves[5].reads == 1, "slave saw %ld reads", bench.slaves[5].reads);

    // an absent device gives NACK and a STOP
    bench.slaves[0].present = false;
    start(0, 0x40, false, 0x10, 0x77);
    status = wait_idle(0);
    check.expect((status >> 9) & 1, "absent device gave no NACK");
    bench.run_for(20 * US);
    check.expect(bench.dut->twi_scl_oe == 0 && bench.dut->twi_sda_oe == 0, "lines held after a NACK");
    bench.slaves[0].present = true;
    bench.slaves[1].registers[0x22] = 0x99;
    start(1, 0x48, true, 0x22, 0);
    status = wait_idle(1);
    check.expect((status >> 9) & 1, "read of a wrong device address gave no NACK");

    // stretching holds the bit until SCL is seen high
    bench.stretch_bus = 3;
    bench.stretch_request = true;
    bench.stretch_falls = 0;
    start(3, 0x43, false, 0x07, 0xE1);
    status = wait_idle(3);
    check.expect(!((status >> 9) & 1) && bench.slaves[3].registers[0x07] == 0xE1 && bench.slaves[3].writes == 1,
                 "stretched write lost (status %03x, register %02x)", status, bench.slaves[3].registers[0x07]);
    check.expect(bench.stretch_until != 0, "stretch never applied");
    check.expect(bench.stretch_high_ps >= 5 * US - 60 * NS, "SCL high for %.2f us after a stretch, expected 5 us",
                 bench.stretch_high_ps / 1e6);
    bench.stretch_bus = -1;

    // clk_ctrl reset in the middle of a transfer releases the lines, the next transfer works
    start(4, 0x44, false, 0x55, 0x66);
    bench.run_for(150 * US);
    bench.reset_ctrl_pulse(4);
    bench.run_for(1 * US);
    check.expect(bench.dut->twi_scl_oe == 0 && bench.dut->twi_sda_oe == 0, "lines held after a clk_ctrl reset");
    check.expect(((bench.read(0x041 + 16) >> 8) & 1) == 0, "busy set after a clk_ctrl reset");
    bench.active_twi = -1;
    bench.run_for(30 * US);
    start(4, 0x44, false, 0x56, 0x67);
    status = wait_idle(4);
    check.expect(!((status >> 9) & 1) && bench.slaves[4].registers[0x56] == 0x67,
                 "transfer after a clk_ctrl reset lost");
}

// access in the first clk_ctrl cycle after a reset, and SPI ignored during one
void test_ctrl_reset_access(Bench& bench)
{
    for (int kind = 0; kind < 2; kind++) {
        // a frame that runs into the reset is ignored, so no transfer starts
        bench.spi_frame(false, 0x040 + 4 * 2, {0x42 | 0x70u << 8 | 0x3Cu << 16 | 1u << 31}, 0);
        bench.run_until(bench.pending_frame->start_ps + 3 * US);
        bench.reset_ctrl_external = true;
        bench.finish_frame();
        bench.run_for(1 * US);

        // the next frame starts in the first clk_ctrl cycle out of reset
        bench.reset_ctrl_external = false;
        while (bench.dut->reset_ctrl)
            bench.step();
        uint64_t release = bench.now;
        uint32_t address = kind == 0 ? 0x004 : 0x219;
        bench.spi_frame(false, address, {0x5}, 0, release + 1 * NS);
        bench.finish_frame();
        bench.run_for(1 * US);
        check.expect(bench.read(address) == 5, "write in the first cycle after a clk_ctrl reset lost at 0x%03x",
                     address);
        bench.write(0x004, {0});
        bench.run_for(50 * US);
        check.expect(!bench.slaves[2].registers.count(0x70) && ((bench.read(0x049) >> 8) & 1) == 0,
                     "a TWI_CONTROL start written during a clk_ctrl reset was acted on");
    }
}

// what the host sees once a reset has ended and before any new event
struct AfterReset {
    uint32_t sticky = 0, irq = 0;
    bool irq_n_high = false;
};

AfterReset read_after_reset(Bench& bench)
{
    while (bench.dut->reset_ctrl)
        bench.step();
    bench.run_for(2 * US);
    uint64_t from = bench.now;
    bench.write(0x004, {0xF});
    AfterReset after;
    after.sticky = bench.read(0x003);
    after.irq = bench.read(0x005);
    bench.run_for(1 * US);
    after.irq_n_high = bench.dut->irq_n && bench.irq_fall_ps < from;
    bench.write(0x004, {0});
    return after;
}

// no cause in flight, STICKY and IRQ_STATUS clear and IRQ_N armed on the sticky error alone
void quiet_causes(Bench& bench)
{
    bench.events_on = false;
    bench.run_for(2 * US);
    bench.write(0x003, {0xFFF});
    bench.write(0x005, {0xF});
    bench.write(0x004, {0x8});
    bench.run_for(1 * US);
    check.expect(bench.dut->irq_n && bench.read(0x003) == 0, "causes still set before a reset trial");
}

// a board reset and a DOMAIN_RESET.ctrl write, each just after the snapshot that carried a cause. Whether the
// request toggle then stands at 1 is not visible at the ports, so each kind runs trials at stepped phases.
void test_reset_snapshot(Bench& bench)
{
    bench.link_up = bench.camera_shown = bench.view_running = 0;
    const int board_trials = 8, ctrl_trials = 24;
    int failed[2] = {0, 0}, placed = 0;
    for (int trial = 0; trial < board_trials; trial++) {
        quiet_causes(bench);
        bench.run_for(uint64_t(37 * trial) * NS);
        bench.cause_view_bits = 0x800;
        bench.cause_dropped = 0xF;
        bench.cause_invalid = 0;
        bench.cause_pending = true;
        uint64_t start = bench.now;
        while (bench.dut->irq_n && bench.now < start + 2 * US)
            bench.step();
        if (!check.expect(!bench.dut->irq_n, "board reset trial %d: the cause did not reach IRQ_N", trial))
            continue;

        // RESET_N in the clk_ctrl cycle after IRQ_N fell, before the next snapshot can cross
        bench.reset_board = bench.reset_ctrl_external = bench.reset_mem_external = true;
        bench.run_for(1 * US);
        bench.reset_board = bench.reset_ctrl_external = bench.reset_mem_external = false;
        AfterReset after = read_after_reset(bench);
        bool clean = after.sticky == 0 && after.irq == 0 && after.irq_n_high;
        failed[0] += !clean;
        check.expect(clean, "board reset trial %d: STICKY reads %03x and IRQ_STATUS %x before any new event, IRQ_N "
                     "%s, expected 0, 0 and high", trial, after.sticky, after.irq, after.irq_n_high ? "high" : "fell");
    }

    // the write's reset lands about 40 ns after its data word, and the snapshot takes 50 to 350 ns to cross
    for (int trial = 0; trial < ctrl_trials; trial++) {
        quiet_causes(bench);
        bench.cause_view_bits = 0x020;
        bench.cause_invalid = 0xF;
        bench.cause_dropped = 0;
        SpiFrame frame = bench.spi_frame(false, 0x006, {0x100}, 0);
        uint64_t lead = uint64_t(60 + 15 * trial) * NS;
        bench.at(frame.word_done_ps[0] - lead, [&bench] { bench.cause_pending = true; });
        bench.irq_fall_ps = 0;
        bench.finish_frame();

        // the snapshot with the cause was the last one taken if IRQ_N fell less than a handshake before the reset.
        // A cause still crossing at the reset is not judged, because it arrives after it.
        bool taken = bench.irq_fall_ps && bench.irq_fall_ps <= bench.reset_ctrl_rise_ps;
        double before = taken ? double(bench.reset_ctrl_rise_ps - bench.irq_fall_ps) / 1e3 : -1.0;
        placed += taken && before <= 100.0;
        AfterReset after = read_after_reset(bench);
        if (!taken) {
            std::printf("DOMAIN_RESET.ctrl trial %d: the cause had not crossed when the reset fell, not judged\n",
                        trial);
            continue;
        }
        bool clean = after.sticky == 0 && after.irq == 0 && after.irq_n_high;
        failed[1] += !clean;
        check.expect(clean, "DOMAIN_RESET.ctrl trial %d (cause seen %.0f ns before the reset): STICKY reads %03x and "
                     "IRQ_STATUS %x before any new event, IRQ_N %s, expected 0, 0 and high", trial, before,
                     after.sticky, after.irq, after.irq_n_high ? "high" : "fell");
    }
    check.expect(placed >= 2, "only %d of %d DOMAIN_RESET.ctrl trials placed the cause in the last snapshot", placed,
                 ctrl_trials);
    std::printf("reset after a snapshot with a cause: %d of %d board resets and %d of %d DOMAIN_RESET.ctrl writes "
                "left a cause (%d of the latter with the cause seen within 100 ns before the reset)\n", failed[0],
                board_trials, failed[1], ctrl_trials, placed);
}

// from power-up with no event, as the random-initial build runs it
void test_power_up(Bench& bench)
{
    bench.run_for(30 * US);
    AfterReset after = read_after_reset(bench);
    check.expect(after.sticky == 0 && after.irq == 0 && after.irq_n_high, "after power-up STICKY reads %03x and "
                 "IRQ_STATUS %x with no event, IRQ_N %s, expected 0, 0 and high", after.sticky, after.irq,
                 after.irq_n_high ? "high" : "fell");
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::string table = "doc/registers.csv";
    std::string only;
    uint64_t seed = 1;
    for (int index = 1; index + 1 < argc; index++) {
        if (std::string(argv[index]) == "--seed")
            seed = std::stoull(argv[index + 1]);
        if (std::string(argv[index]) == "--registers")
            table = argv[index + 1];
        if (std::string(argv[index]) == "--only")
            only = argv[index + 1];
    }
    if (!only.empty() && only != "reset-snapshot" && only != "power-up") {
        std::printf("FAIL control: --only takes reset-snapshot or power-up, not %s\n", only.c_str());
        return 1;
    }
    if (!load_register_table(table)) {
        std::printf("FAIL control: register table %s not read\n", table.c_str());
        return 1;
    }
    rng = Random(seed);
    Bench bench(1 + rng.below(19999), 1 + rng.below(7999));
    bench.run_for(1 * US);
    bench.reset_ctrl_external = false;
    bench.reset_mem_external = false;
    bench.reset_board = false;
    bench.run_for(10 * US);

    // the reset tests of the status snapshot run alone, the power-up one in a build whose flops start at random
    // values
    if (!only.empty()) {
        if (only == "reset-snapshot")
            test_reset_snapshot(bench);
        else
            test_power_up(bench);
        std::printf("seed %llu, %.3f ms simulated\n", (unsigned long long)seed, bench.now / 1e9);
        bench.dut->final();
        return check.finish();
    }

    std::map<uint32_t, uint32_t> shadow;
    test_bus(bench);
    test_domain_reset(bench, shadow);
    test_commit(bench);
    test_commit_timing(bench);
    test_commit_resets(bench);
    test_counters(bench);
    test_twi(bench);
    test_ctrl_reset_access(bench);
    test_board_reset(bench);

    std::printf("seed %llu, %.3f ms simulated, %ld swaps\n", (unsigned long long)seed, bench.now / 1e9, bench.swaps);
    bench.dut->final();
    return check.finish();
}
