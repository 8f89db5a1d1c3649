#pragma once
#include <cstdint>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

// two-wire device behind a deserializer or serializer, one register byte per address
class TwiSlave {
public:
    explicit TwiSlave(uint8_t device_address) : address(device_address) {}

    uint8_t address;
    std::map<uint8_t, uint8_t> registers;
    bool present = true;
    long writes = 0, reads = 0, protocol_errors = 0;
    std::vector<std::string> errors;

    // standard-mode limits of the I2C-bus specification in ps, checked when step is given the time
    static constexpr uint64_t LOW_MIN = 4700000, HIGH_MIN = 4000000, DATA_SETUP_MIN = 250000,
                              START_HOLD_MIN = 4000000, START_SETUP_MIN = 4700000, STOP_SETUP_MIN = 4000000,
                              BUS_FREE_MIN = 4700000;

    // the master's SDA after its pull-down, returns whether the slave pulls SDA low. The slave sees the
    // wired line with its own pull of the previous step, so it cannot see a START while it holds SDA.
    bool step(bool scl, bool sda_master, uint64_t now_ps = 0)
    {
        bool sda = sda_master && !pull;
        bool start = previous_scl && scl && previous_sda && !sda;
        bool stop = previous_scl && scl && !previous_sda && sda;
        bool rising = !previous_scl && scl;
        bool falling = previous_scl && !scl;
        if (now_ps)
            check_timing(start, stop, rising, falling, sda != previous_sda, now_ps);
        untimed = false;

        // a START or STOP follows the first SCL rise after an acknowledge, so bit 1 is allowed. After the
        // master was reset the first one may come anywhere in a byte.
        if ((start || stop) && state != IDLE && bit_count > 1 && bit_count < 8 && !acking && !released)
            error(now_ps, "START or STOP after bit %d of a byte", bit_count);
        previous_scl = scl;
        previous_sda = sda;
        if (start || stop) {
            state = start ? ADDRESS : IDLE;
            bit_count = 0;
            shift = 0;
            pull = false;
            acking = false;
            driving_read = false;
            master_ack_pending = false;
            data_taken = false;
            released = false;
            return pull;
        }
        if (state == IDLE)
            return pull;
        if (rising && !acking) {
            if (!driving_read) {
                shift = uint8_t(shift << 1 | (sda ? 1 : 0));
                bit_count++;
            } else {
                bit_count++;
                if (bit_count == 8)
                    master_ack_pending = true;
            }
        } else if (rising && master_ack_pending) {
            master_ack_pending = false;
        }
        if (falling) {
            if (acking) {
                acking = false;
                pull = false;
                if (driving_read)
                    pull = !((value >> 7) & 1u);
                return pull;
            }
            if (driving_read && bit_count < 8 && bit_count > 0) {
                pull = !((value >> (7 - bit_count)) & 1u);
            } else if (driving_read && bit_count == 8) {
                pull = false;
                driving_read = false;
                state = IDLE;
            } else if (bit_count == 8) {
                bit_count = 0;
                byte_done();
            }
        }
        return pull;
    }

    // the master let its lines go in a reset. Edges in this step are not timed, and the next START or
    // STOP ends the transfer wherever it comes.
    void master_reset()
    {
        untimed = true;
        released = true;
    }

    // where the device is in a transfer: idle, device, device_ack, register, register_ack, data,
    // data_ack, read_ack or read_bit
    std::string phase() const
    {
        if (state == IDLE)
            return "idle";
        if (driving_read)
            return acking ? "read_ack" : "read_bit";
        if (acking)
            return state == REGISTER ? "device_ack" : data_taken ? "data_ack" : "register_ack";
        return state == ADDRESS ? "device" : state == REGISTER ? "register" : "data";
    }

    // SCL rises seen in the byte, which is also the read bit being driven
    int bit() const { return bit_count; }
    bool pulling() const { return pull; }
    bool clock_high() const { return previous_scl; }

private:
    uint64_t scl_rise_ps = 0, scl_fall_ps = 0, sda_change_ps = 0, start_ps = 0, stop_ps = 0;
    bool timed = false, untimed = false, released = false;

    template <typename... Args>
    void error(uint64_t now_ps, const char* format, Args... args)
    {
        protocol_errors++;
        if (errors.size() >= 10)
            return;
        char text[200];
        int used = std::snprintf(text, sizeof text, "device %02x at %.3f us: ", address, double(now_ps) / 1e6);
        std::snprintf(text + used, sizeof text - size_t(used), format, args...);
        errors.push_back(text);
    }

    void check_timing(bool start, bool stop, bool rising, bool falling, bool sda_changed, uint64_t now_ps)
    {
        // the first edges after power-up have no earlier edge to measure from
        if (timed && !untimed && state != IDLE) {
            if (rising && now_ps - scl_fall_ps < LOW_MIN)
                error(now_ps, "SCL low for %.3f us", double(now_ps - scl_fall_ps) / 1e6);
            if (rising && sda_change_ps > scl_fall_ps && now_ps - sda_change_ps < DATA_SETUP_MIN)
                error(now_ps, "SDA set up %.3f us before SCL rises", double(now_ps - sda_change_ps) / 1e6);
            if (falling && now_ps - scl_rise_ps < HIGH_MIN)
                error(now_ps, "SCL high for %.3f us", double(now_ps - scl_rise_ps) / 1e6);
            if (falling && start_ps > scl_rise_ps && now_ps - start_ps < START_HOLD_MIN)
                error(now_ps, "START held for %.3f us", double(now_ps - start_ps) / 1e6);
            if (stop && now_ps - scl_rise_ps < STOP_SETUP_MIN)
                error(now_ps, "STOP set up for %.3f us", double(now_ps - scl_rise_ps) / 1e6);
            if (start && now_ps - scl_rise_ps < START_SETUP_MIN)
                error(now_ps, "repeated START set up for %.3f us", double(now_ps - scl_rise_ps) / 1e6);
        }
        if (timed && !untimed && start && state == IDLE && stop_ps && now_ps - stop_ps < BUS_FREE_MIN)
            error(now_ps, "bus free for %.3f us before START", double(now_ps - stop_ps) / 1e6);
        timed = true;
        if (rising)
            scl_rise_ps = now_ps;
        if (falling)
            scl_fall_ps = now_ps;
        if (sda_changed)
            sda_change_ps = now_ps;
        if (start)
            start_ps = now_ps;
        if (stop)
            stop_ps = now_ps;
    }

    enum State { IDLE, ADDRESS, REGISTER, DATA } state = IDLE;
    bool previous_scl = true, previous_sda = true;
    bool pull = false, acking = false, driving_read = false, master_ack_pending = false, data_taken = false;
    int bit_count = 0;
    uint8_t shift = 0, pointer = 0, value = 0;

    void byte_done()
    {
        uint8_t byte = shift;
        shift = 0;
        if (state == ADDRESS) {
            if ((byte >> 1) != address || !present) {
                state = IDLE;
                return;
            }
            acking = true;
            pull = true;
            if (byte & 1u) {
                reads++;
                value = registers[pointer];
                driving_read = true;
                bit_count = 0;
            } else {
                state = REGISTER;
            }
            return;
        }
        if (state == REGISTER) {
            pointer = byte;
            state = DATA;
        } else {
            registers[pointer++] = byte;
            writes++;
            data_taken = true;
        }
        acking = true;
        pull = true;
    }
};
