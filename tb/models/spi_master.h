#pragma once
#include <cstdint>
#include <cstdio>
#include <deque>
#include <fstream>
#include <functional>
#include <sstream>
#include <string>
#include <vector>

// SPI mode 0, MSB first, stepped once per clk_ctrl cycle; SCK toggles every HALF cycles unless a raw frame
// gives its own low and high phases
class SpiMaster {
public:
    static constexpr int HALF = 3;

    struct Pins {
        bool sck = false, cs_n = true, mosi = false;
    };

    struct Transfer {
        bool read = false;
        uint16_t address = 0;
        std::vector<uint32_t> data;
        size_t read_words = 0;
        int abort_after_bits = -1;
        std::vector<bool> raw;       // MOSI bits of a raw frame, command and address included
        int half = HALF;
        int high = HALF;
        int mark_after_bits = -1;
    };

    Pins pins;
    std::deque<Transfer> queue;
    std::vector<std::vector<uint32_t>> read_results;

    // set at the falling SCK edge after mark_after_bits bits of a raw frame, cleared by the user
    bool marked = false;

    // frames numbered from 1 in queue order, finished counts the frames whose CS_N has risen
    size_t queued = 0;
    size_t finished = 0;

    size_t write(uint16_t address, std::vector<uint32_t> data)
    {
        queue.push_back({false, address, std::move(data), 0});
        return ++queued;
    }

    size_t read(uint16_t address, size_t words)
    {
        queue.push_back({true, address, {}, words});
        return ++queued;
    }

    // high is the SCK high phase in cycles where it differs from the low phase
    size_t raw_frame(std::vector<bool> bits, int half, int mark_after_bits, int high = 0)
    {
        Transfer transfer;
        transfer.raw = std::move(bits);
        transfer.half = half;
        transfer.high = high > 0 ? high : half;
        transfer.mark_after_bits = mark_after_bits;
        queue.push_back(std::move(transfer));
        return ++queued;
    }

    // register set file: "AAAA DDDDDDDD" a line, '#' starts a comment; applied in order, then COMMIT.
    // adjust may change a word on its way, as a host that owns some fields would.
    bool load_register_set(const std::string& path, uint16_t commit_address,
                           const std::function<uint32_t(uint16_t, uint32_t)>& adjust = nullptr)
    {
        std::ifstream file(path);
        if (!file)
            return false;
        size_t first = queued;
        std::string line;
        int number = 0;
        while (std::getline(file, line)) {
            number++;
            line = line.substr(0, line.find('#'));
            std::istringstream fields(line);
            std::string address, data;
            if (!(fields >> address))
                continue;
            if (!(fields >> data)) {
                std::fprintf(stderr, "%s:%d: missing data word\n", path.c_str(), number);
                return false;
            }
            uint16_t word_address = uint16_t(std::stoul(address, nullptr, 16));
            uint32_t word = uint32_t(std::stoul(data, nullptr, 16));
            if (adjust)
                word = adjust(word_address, word);

            // consecutive addresses go out as one frame, which the bus increments through
            if (queued > first && queue.back().address + queue.back().data.size() == word_address)
                queue.back().data.push_back(word);
            else
                write(word_address, {word});
        }
        write(commit_address, {1});
        return true;
    }

    bool idle() const { return queue.empty() && !active; }

    bool in_raw_frame() const { return active && !current.raw.empty(); }

    // the next frame starts at the next step, without the gap after the last one
    void skip_gap() { gap = 0; }

    // one clk_ctrl cycle; miso is the slave's output in this cycle
    void step(bool miso)
    {
        if (!active) {
            if (queue.empty())
                return;
            start();
            return;
        }
        if (++divider < (pins.sck ? current.high : current.half))
            return;
        divider = 0;
        if (!pins.sck) {
            // rising edge, the slave samples MOSI and the master samples MISO
            pins.sck = true;
            if (bit_index >= 0 && size_t(bit_index) < bits.size() && capture_from >= 0 && bit_index >= capture_from) {
                int position = bit_index - capture_from;
                if (position / 32 < int(current.read_words))
                    read_word = (read_word << 1) | (miso ? 1u : 0u);
                if (position % 32 == 31) {
                    received.push_back(read_word);
                    read_word = 0;
                }
            }
            bit_index++;
            return;
        }
        pins.sck = false;
        if (bit_index == current.mark_after_bits)
            marked = true;
        if (size_t(bit_index) >= bits.size() || bit_index == current.abort_after_bits) {
            pins.cs_n = true;
            active = false;
            finished++;
            if (current.read)
                read_results.push_back(received);
            gap = 4;
            return;
        }
        pins.mosi = bits[size_t(bit_index)];
    }

private:
    bool active = false;
    int divider = 0;
    int bit_index = 0;
    int capture_from = -1;
    int gap = 0;
    uint32_t read_word = 0;
    std::vector<bool> bits;
    std::vector<uint32_t> received;
    Transfer current;

    void push(uint32_t value, int width)
    {
        for (int bit = width - 1; bit >= 0; bit--)
            bits.push_back((value >> bit) & 1u);
    }

    void start()
    {
        if (gap > 0) {
            gap--;
            return;
        }
        current = queue.front();
        queue.pop_front();
        bits.clear();
        received.clear();
        read_word = 0;
        capture_from = -1;
        if (!current.raw.empty()) {
            bits = current.raw;
        } else {
            push(current.read ? 0x03 : 0x02, 8);
            push(current.address, 16);
            if (current.read) {
                push(0, 8);
                capture_from = int(bits.size());
                push(0, int(32 * current.read_words));
            } else {
                for (uint32_t word : current.data)
                    push(word, 32);
            }
        }
        active = true;
        pins.cs_n = false;
        pins.sck = false;
        pins.mosi = bits[0];
        bit_index = 0;
        divider = 0;
    }
};
