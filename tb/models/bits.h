#pragma once
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>

// packed struct fields in Verilator's word arrays, bit 0 in word 0
inline uint64_t get_bits(const uint32_t* words, int lsb, int width)
{
    uint64_t value = 0;
    for (int bit = 0; bit < width; bit++) {
        int position = lsb + bit;
        value |= uint64_t((words[position / 32] >> (position % 32)) & 1u) << bit;
    }
    return value;
}

inline void set_bits(uint32_t* words, int lsb, int width, uint64_t value)
{
    for (int bit = 0; bit < width; bit++) {
        int position = lsb + bit;
        uint32_t mask = 1u << (position % 32);
        if ((value >> bit) & 1u)
            words[position / 32] |= mask;
        else
            words[position / 32] &= ~mask;
    }
}

inline uint64_t field(uint64_t value, int lsb, int width)
{
    return (value >> lsb) & ((width >= 64) ? ~0ull : ((1ull << width) - 1));
}

inline uint64_t put_field(uint64_t value, int lsb, int width, uint64_t data)
{
    uint64_t mask = ((width >= 64) ? ~0ull : ((1ull << width) - 1)) << lsb;
    return (value & ~mask) | ((data << lsb) & mask);
}

inline int64_t sign_extend(uint64_t value, int width)
{
    uint64_t sign = 1ull << (width - 1);
    value &= (sign << 1) - 1;
    return int64_t(value ^ sign) - int64_t(sign);
}

// failures are counted and the first few printed as miss lines, which the check list compares
struct Checker {
    std::string name;
    long failures = 0;
    long checks = 0;
    int shown = 0;
    int limit = 20;

    explicit Checker(std::string unit) : name(std::move(unit)) {}

    template <typename... Args>
    void fail(const char* format, Args... args)
    {
        failures++;
        if (shown++ < limit) {
            std::printf("miss: %s: ", name.c_str());
            std::printf(format, args...);
            std::printf("\n");
        }
    }

    template <typename... Args>
    bool expect(bool condition, const char* format, Args... args)
    {
        checks++;
        if (!condition)
            fail(format, args...);
        return condition;
    }

    int finish() const
    {
        std::printf("%s %s: %ld checks, %ld failures\n", failures ? "FAIL" : "PASS", name.c_str(), checks,
                    failures);
        std::printf("misses: %ld\n", failures);
        return failures ? 1 : 0;
    }
};

// small deterministic generator, so a seed reproduces a run
struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
    uint64_t next()
    {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    }
    uint32_t below(uint32_t limit) { return limit ? uint32_t(next() % limit) : 0; }
    bool chance(int percent) { return below(100) < uint32_t(percent); }
};

inline uint32_t mix32(uint32_t value)
{
    value ^= value >> 16;
    value *= 0x7FEB352Du;
    value ^= value >> 15;
    value *= 0x846CA68Bu;
    value ^= value >> 16;
    return value;
}
