#pragma once
#include <cstdint>
#include <functional>
#include <vector>

#include "bits.h"

struct CameraFormat {
    unsigned width = 128;
    unsigned height = 80;
    unsigned line_clocks = 366;
    unsigned frame_lines = 84;
    unsigned vsync_lines = 1;
    unsigned first_active_line = 2;
    unsigned hsync_start = 60;
    unsigned tail_clocks = 0;
};

// bytes in camera order Y0 U Y1 V, frame number visible in the content
using CameraContent = std::function<uint8_t(unsigned camera, uint64_t frame, unsigned row, unsigned byte)>;

struct CameraFrameRecord {
    uint64_t frame;
    uint64_t vsync_ps = 0;
    uint64_t end_ps = 0;
    bool link_whole = true;
    bool ended = false;
};

// one deserializer port, free running, its clock stops at the pin while the link is down
class CameraPort {
public:
    CameraPort(unsigned index, CameraFormat format, CameraContent content, uint64_t start_byte, uint64_t seed)
        : camera(index), format(format), content(std::move(content)), byte_count(start_byte), random(seed)
    {
    }

    unsigned camera;
    CameraFormat format;
    CameraContent content;
    bool falling_edge = false;
    bool hsync_low = false;
    bool vsync_low = false;
    bool link_up = true;
    // LOCK low while the pixel clock and data run on
    bool lock_lost = false;
    // one line of one frame sent without HSYNC, its timing unchanged
    uint64_t blank_frame = UINT64_MAX;
    unsigned blank_line = 0;

    uint64_t byte_count;
    Random random;
    std::vector<CameraFrameRecord> frames;

    struct Pins {
        uint8_t data;
        bool hsync;
        bool vsync;
    };

    // whole lines and a blank tail, so that the frame period can be the link monitor's nominal one
    uint64_t frame_clocks() const { return uint64_t(format.line_clocks) * format.frame_lines + format.tail_clocks; }

    Pins pins_of(uint64_t count) const
    {
        uint64_t frame = count / frame_clocks();
        unsigned offset = unsigned(count % frame_clocks());
        unsigned line = offset / format.line_clocks;
        unsigned column = offset % format.line_clocks;
        Pins pins{0x00, false, line < format.vsync_lines};
        bool active_line = line >= format.first_active_line && line < format.first_active_line + format.height &&
                           !(frame == blank_frame && line == blank_line);
        if (active_line && column >= format.hsync_start && column < format.hsync_start + 2 * format.width) {
            pins.hsync = true;
            pins.data = content(camera, frame, line - format.first_active_line, column - format.hsync_start);
        }
        pins.hsync ^= hsync_low;
        pins.vsync ^= vsync_low;
        return pins;
    }

    // values the IDDRX1F cells present at this rising edge, the other edge sees a transition
    struct Sample {
        uint8_t data_rise, data_fall;
        bool hsync_rise, hsync_fall, vsync_rise, vsync_fall;
    };

    Sample rising_edge(uint64_t now_ps)
    {
        track(now_ps);
        Sample sample;
        Pins noise{uint8_t(random.next()), random.chance(50), random.chance(50)};
        Pins current = pins_of(byte_count);
        Pins previous = byte_count ? pins_of(byte_count - 1) : current;
        Pins rise = falling_edge ? noise : current;
        Pins fall = falling_edge ? previous : noise;
        sample.data_rise = rise.data;
        sample.hsync_rise = rise.hsync;
        sample.vsync_rise = rise.vsync;
        sample.data_fall = fall.data;
        sample.hsync_fall = fall.hsync;
        sample.vsync_fall = fall.vsync;
        byte_count++;
        return sample;
    }

    // the clock runs behind the link, only the pin stops
    void tick_hidden(uint64_t now_ps)
    {
        track(now_ps);
        byte_count++;
    }

    uint64_t current_frame() const { return byte_count / frame_clocks(); }
    unsigned current_line() const { return unsigned((byte_count % frame_clocks()) / format.line_clocks); }

    const CameraFrameRecord* record(uint64_t frame) const
    {
        for (auto& entry : frames)
            if (entry.frame == frame)
                return &entry;
        return nullptr;
    }

private:
    void track(uint64_t now_ps)
    {
        uint64_t frame = byte_count / frame_clocks();
        unsigned offset = unsigned(byte_count % frame_clocks());
        if (offset == 0)
            frames.push_back({frame, now_ps, 0, link_up, false});
        if (!frames.empty() && frames.back().frame == frame) {
            CameraFrameRecord& entry = frames.back();
            if (!link_up || lock_lost)
                entry.link_whole = false;
            unsigned last_active = (format.first_active_line + format.height - 1) * format.line_clocks +
                                   format.hsync_start + 2 * format.width - 1;
            if (offset == last_active) {
                entry.end_ps = now_ps;
                entry.ended = true;
            }
        }
        if (frames.size() > 64)
            frames.erase(frames.begin());
    }
};

// a word of camera c, frame f as the memory map stores it, Y0 in bits 7:0
inline uint8_t hashed_camera_byte(unsigned camera, uint64_t frame, unsigned row, unsigned byte)
{
    uint64_t word = (((frame * 4 + camera) * 1024 + row) * 1024) + byte / 4;
    uint32_t value = mix32(uint32_t(word) ^ mix32(uint32_t(word >> 32) + 0x1234567u));
    return uint8_t(value >> (8 * (byte % 4)));
}

inline uint32_t hashed_camera_word(unsigned camera, uint64_t frame, unsigned row, unsigned word_x)
{
    uint32_t value = 0;
    for (unsigned index = 0; index < 4; index++)
        value |= uint32_t(hashed_camera_byte(camera, frame, row, word_x * 4 + index)) << (8 * index);
    return value;
}
