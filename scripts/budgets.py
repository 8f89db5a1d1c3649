#!/usr/bin/env python3
import argparse
import collections
import copy
import csv
import functools
import json
import math
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent

INPUTS = {
    # cameras
    "cameras": 4,
    "camera_width": 1280,
    "camera_height": 800,
    "bytes_per_pixel": 2,
    "byte_clock_mhz": 72.0,
    "frame_rate": 30,
    "drift_ppm": 100,
    "camera_line_us": 40.0,
    "freshness_guard": 16,
    "frame_end_jitter": 3,

    # rasters: total width, total height, active width, active height, pixel clock
    "rasters": {
        "1080p": [2000, 1125, 1920, 1080, 67.5],
        "720p": [1500, 750, 1280, 720, 33.75],
    },
    "mem_mhz": 125.0,

    # sdram channel
    "channels": 2,
    "banks": 4,
    "rows": 4096,
    "row_words": 512,
    "word_bytes": 4,
    "cas": 3,
    "trp": 3,
    "trcd": 3,
    "trfc": 9,
    "refresh_rows": 4096,
    "refresh_ms": 64,
    "efficiency": 0.70,

    # storage layout
    "block_words": 4,
    "block_rows": 4,
    "region_blocks": 8,
    "slot_rows": 128,
    "buffers": 3,
    "stripe_lines": 4,
    "stripes": 2,
    "writer_priority_share": 0.5,

    # view read model
    "overfetch": 1.5,
    "second_share": 0.25,
    "overfetch_limit": {"1080p": 1.8, "720p": 1.65},

    # tile caches
    "cache_blocks": {"1080p": 2048, "720p": 2048},
    "cache_ways": 16,
    "cache_banks": 16,
    "cache_quadrants": 4,
    "tag_entry_bits": 18,
    "tag_storage": "lut",
    "ebr_port_bits": 36,
    "lut_ram_bits": 64,
    "lut_ram_sites": 6,
    "queue_entry_bits": 96,
    "footprint_blocks": 1260,
    "footprint_share": 0.75,

    # refill latency in clk_mem cycles, besides the sdram terms
    "miss_request": 2,
    "transfer_ahead": 24,
    "capture": 2,
    "refill_buffer": 16,
    "queue_release": 2,
    "queue_depth": 128,
    "invalidate": 512,

    # line budget
    "stall_share": 0.10,
    "cap_step": 100,
    "fifo_ebr": 3,
    "fifo_ebr_entries": 1024,

    # second-sample cap applied by the hardware, register values above it are clamped
    "second_cap_clamp": {"1080p": 800, "720p": 500},
    # r14: seam share of the 720p line beside a capped 1080p line
    "r14_share_720p": 0.5,

    # refill credit per channel: rate in 1/65536 block a cycle, depth in blocks, and the samples in the
    # cache input buffer, which geometry has passed before their misses are counted
    "credit_rate_65536": 1451,
    "credit_depth": 64,
    "input_buffer_samples": 16,

    # resources: count, luts, ebr, multipliers
    "units": {
        "Camera capture and tile writer": [4, 700, 10, 0],
        "SDRAM controller": [2, 1500, 2, 0],
        "Port arbiter and frame rotation": [1, 1800, 4, 0],
        "Ray, rotation and fisheye geometry": [2, 7500, 4, 20],
        "Tile cache and prefetcher, 1080p": [1, 5500, None, 0],
        "Tile cache and prefetcher, 720p": [1, 5500, None, 0],
        "Bicubic resampler and seam blender": [2, 4000, 0, 40],
        "Output timing and line FIFOs": [2, 600, None, 0],
        "Registers, two-wire masters, link monitors": [1, 2000, 2, 0],
    },
    "requirement_totals": [44800, 136, 108],

    # area budget per unit synthesized alone: count, logic cells, flip-flops, EBR, multipliers,
    # and the requirements' LUTs, RAMs and multipliers for the same unit
    "ceilings": {
        "Camera capture, tile writer and link monitor": [4, 1000, 600, 10, 0, 700, 10, 0],
        "SDRAM controller and arbiter port": [2, 900, 500, 0, 0, 1500, 2, 0],
        "Frame rotation": [1, 800, 400, 0, 0, 1800, 4, 0],
        "Geometry, with projection, tables, setup and queues": [2, 11000, 9000, 8, 44, 7500, 4, 14],
        "Tile cache and prefetcher, 2,048 blocks": [2, 10000, 7000, 67, 0, 5500, 36, 0],
        "Resampler and seam blender": [2, 3000, 3500, 0, 28, 4000, 0, 40],
        "Output timing and line FIFO": [2, 900, 650, 3, 0, 600, 3, 0],
        "Registers, two-wire masters, counters": [1, 2500, 6600, 2, 0, 2000, 2, 0],
    },
    # whole-device pack limits: logic cells, flip-flops, EBR, multipliers
    "pack_limits": {"8": [62000, 58000, 204, 150], "7": [68000, 58000, 204, 150]},
    "growth": 0.10,
    "device": {"luts": 83640, "ebr": 208, "multipliers": 156, "pins": 259},
    "ebr_bytes": 2048,

    # pins: bank capacities and use per interface
    "bank_pins": {"0": 32, "1": 40, "2": 32, "3": 48, "4": 14, "6": 48, "7": 32, "8": 13},
    "bank_groups": {
        "0": ["0"], "1": ["1"], "7 and 6": ["7", "6"], "2 and 3": ["2", "3"], "4": ["4"], "8": ["8"],
    },
    "interfaces": [
        ["Camera", 15, 4, {"0": 2, "1": 2}],
        ["SDRAM", 56, 2, {"7 and 6": 1, "2 and 3": 1}],
        ["Video", 20, 2, {"7 and 6": 1, "2 and 3": 1}],
        ["SPI, interrupt, reset", 6, 1, {"4": 1}],
        ["Reference clock", 1, 1, {"7 and 6": 1}],
        ["Serializer sideband", 4, 2, {"4": 2}],
    ],

    # coordinate error shares in 1/256 source pixel, and the largest source displacement per radian
    "error_shares": {
        "ray": 2.0, "rotation": 2.0, "off-axis angle": 2.0, "azimuth": 2.0,
        "polynomial": 4.0, "scale": 2.0, "output rounding": 0.5,
    },
    "error_budget": 16.0,
    "gain_px_per_rad": 800.0,

    # seam cases
    "field_limit_deg": 95.0,
    "band_cases_deg": [10.0, 20.0],
    "band_supported_deg": 20.0,
    "single_limit_deg": 95.0,
    "narrow_limit_deg": 56.0,
    "camera_azimuths_deg": [0.0, 90.0, 180.0, 270.0],
    "raster_rule": "fixed",
}

ASSUMED = {"drift_ppm", "camera_line_us", "trp", "trcd", "trfc", "refresh_rows", "refresh_ms"}

Figure = collections.namedtuple("Figure", "group key label value unit digits")
Check = collections.namedtuple("Check", "key label value limit relation ok")


class Budget:
    def __init__(self):
        self.figures = []
        self.checks = []
        self.cases = []

    def add(self, group, key, label, value, unit="", digits=0):
        self.figures.append(Figure(group, key, label, value, unit, digits))
        return value

    def check(self, key, label, value, limit, relation="<="):
        ok = value <= limit if relation == "<=" else value >= limit
        self.checks.append(Check(key, label, value, limit, relation, ok))
        return ok


def number(value, digits):
    if isinstance(value, str):
        return value
    if digits == 0:
        return f"{round(value):,}"
    return f"{value:,.{digits}f}"


def angle(a, b):
    dot = sum(x * y for x, y in zip(a, b))
    length = math.sqrt(sum(x * x for x in a)) * math.sqrt(sum(y * y for y in b))
    return math.degrees(math.acos(max(-1.0, min(1.0, dot / length))))


@functools.lru_cache(maxsize=None)
def column_angles(azimuths, columns):
    axes = [(math.cos(math.radians(a)), math.sin(math.radians(a)), 0.0) for a in azimuths]
    result = []
    for column in range(columns):
        azimuth = math.radians(360.0 * (column + 0.5) / columns)
        ray = (math.cos(azimuth), math.sin(azimuth), 0.0)
        result.append(sorted(angle(ray, axis) for axis in axes)[:3])
    return result


def second_share(azimuths, band, field_limit, single_limit, columns):
    wanted = 0
    covered = 0
    for near, second, third in column_angles(tuple(azimuths), columns):
        if single_limit is None:
            if near < field_limit:
                covered += 1
            cut = min(near + band, third, field_limit)
        else:
            if near < single_limit:
                covered += 1
            cut = min(single_limit, third)
        if second < cut:
            wanted += 1
    return wanted, covered


def loads(p, b, shares, overfetch):
    words_per_pixel = {view: (1 + shares[view]) * p["bytes_per_pixel"] * overfetch[view] / p["word_bytes"]
                       for view in shares}
    reads = sum(b.active_rate[view] * b.stripe_s * words_per_pixel[view] for view in shares) / p["channels"]
    peak_words = b.writes_aligned + reads
    average = (b.write_rate / p["channels"]
               + sum(b.active_rate[view] * words_per_pixel[view] * p["word_bytes"] for view in shares)
               / p["channels"]) / 1e6
    return average, peak_words / b.stripe_cycles, reads


def derive(p):
    b = Budget()
    mem_hz = p["mem_mhz"] * 1e6
    drift = p["drift_ppm"] * 1e-6

    # camera timing
    group = "camera"
    line_bytes = b.add(group, "line_bytes", "Active line", p["camera_width"] * p["bytes_per_pixel"], "bytes")
    byte_hz = p["byte_clock_mhz"] * 1e6
    b.add(group, "line_active_us", "Active line time", line_bytes / byte_hz * 1e6, "us", 2)
    frame_s = 1.0 / p["frame_rate"]
    b.add(group, "frame_ms", "Frame period, nominal", frame_s * 1e3, "ms", 3)
    b.add(group, "frame_bytes_clocks", "Byte clocks per frame", byte_hz * frame_s, "", 0)
    b.add(group, "drift_ppm", "Clock drift range, assumed", f"+-{p['drift_ppm']}", "ppm")
    frame_fast = frame_s / (1 + drift)
    frame_slow = frame_s * (1 + drift)
    b.add(group, "frame_range_ms", "Frame period range",
          f"{frame_fast * 1e3:.4f} to {frame_slow * 1e3:.4f}", "ms")
    b.add(group, "line_nominal_us", "Line period, assumed nominal", p["camera_line_us"], "us", 1)
    b.add(group, "lines_per_frame", "Lines per frame at that period", frame_s / (p["camera_line_us"] * 1e-6), "", 1)
    line_min = line_bytes / (byte_hz * (1 + drift))
    b.add(group, "line_min_us", "Line period, shortest (active line, fast limit)", line_min * 1e6, "us", 3)
    period_cycles = mem_hz * frame_s
    b.add(group, "period_cycles", "Frame period, nominal", period_cycles, "clk_mem cycles", 0)
    b.add(group, "period_cycles_range", "Frame period range",
          f"{math.floor(period_cycles / (1 + drift)):,} to {math.ceil(period_cycles * (1 + drift)):,}",
          "clk_mem cycles")
    nominal = round(period_cycles)
    tolerance = (math.ceil(nominal * drift) + math.ceil(nominal / (2 * p["camera_height"]))
                 + p["freshness_guard"])
    b.add(group, "period_window", "Period window of the link monitor",
          f"{nominal - tolerance:,} to {nominal + tolerance:,}", "clk_mem cycles")
    sizing_camera = 833 * 2880 / byte_hz * mem_hz
    b.check("window_slow", "Camera of 833 lines of 2,880 byte clocks at the slow limit inside the window",
            sizing_camera * (1 + drift), nominal + tolerance)
    b.check("window_fast", "Same camera at the fast limit inside the window",
            sizing_camera / (1 + drift), nominal - tolerance, ">=")
    b.add(group, "freshness_limit", "Freshness limit, top (longest accepted period plus guard)",
          nominal + tolerance + p["freshness_guard"], "clk_mem cycles")
    b.check("freshness", "Variation of the frame end crossing within the freshness guard",
            p["frame_end_jitter"], p["freshness_guard"])
    b.add(group, "slip_frames", "Output frames between repeated or skipped camera frames, window edge",
          nominal / tolerance, "frames", 0)
    b.add(group, "slip_seconds", "Same, as time", frame_s * nominal / tolerance, "s", 1)
    camera_rate = p["camera_width"] * p["camera_height"] * p["bytes_per_pixel"] * p["frame_rate"]
    b.add(group, "camera_rate", "Write rate per camera", camera_rate / 1e6, "MB/s", 2)
    b.write_rate = camera_rate * p["cameras"]
    b.add(group, "write_rate", "Write rate, all cameras", b.write_rate / 1e6, "MB/s", 2)

    # output rasters
    group = "raster"
    b.active_rate = {}
    b.average_rate = {}
    b.line_cycles = {}
    b.active_width = {}
    frame_clk_pix0 = {}
    for view, (width, height, active_width, active_height, pixel_mhz) in p["rasters"].items():
        pixel_hz = pixel_mhz * 1e6
        frame_clk_pix0[view] = width * height / pixel_hz * p["rasters"]["1080p"][4] * 1e6
        line_s = width / pixel_hz
        b.add(group, f"line_us_{view}", f"Line period, {view}", line_s * 1e6, "us", 2)
        b.line_cycles[view] = line_s * mem_hz
        b.add(group, f"line_cycles_{view}", f"Line period, {view}", b.line_cycles[view], "clk_mem cycles", 1)
        b.active_rate[view] = active_width / line_s
        b.average_rate[view] = active_width * active_height / (width * height / pixel_hz)
        b.active_width[view] = active_width
        b.add(group, f"active_rate_{view}", f"Active-line pixel rate, {view}", b.active_rate[view] / 1e6, "Mpixel/s", 2)
        b.add(group, f"average_rate_{view}", f"Frame-average pixel rate, {view}", b.average_rate[view] / 1e6,
              "Mpixel/s", 2)
        b.add(group, f"blank_ms_{view}", f"Vertical blanking, {view}",
              (height - active_height) * line_s * 1e3, "ms", 3)
    b.add(group, "average_rate", "Frame-average pixel rate, both views", sum(b.average_rate.values()) / 1e6,
          "Mpixel/s", 2)
    b.check("frame_align", "720p frame length minus 1080p frame, clk_pix0 cycles",
            abs(frame_clk_pix0["720p"] - frame_clk_pix0["1080p"]), 0)

    # stripe ram and writer
    group = "writer"
    stripe_bytes = p["stripes"] * p["stripe_lines"] * line_bytes
    b.add(group, "stripe_ram_bytes", "Stripe RAM, two stripes of four lines", stripe_bytes, "bytes")
    b.stripe_ram_ebr = math.ceil(stripe_bytes / p["ebr_bytes"])
    b.add(group, "stripe_ram_ebr", "Stripe RAM", b.stripe_ram_ebr, "EBR")
    block_pixels = p["block_words"] * 4 // p["bytes_per_pixel"]
    blocks_per_stripe = p["camera_width"] // block_pixels
    b.add(group, "stripe_blocks", "Blocks per stripe", blocks_per_stripe)
    block_words = p["block_words"] * p["block_rows"]
    words_per_stripe = blocks_per_stripe * block_words // p["channels"]
    b.add(group, "stripe_words", "Words per stripe per channel", words_per_stripe, "words")
    b.stripe_s = p["stripe_lines"] * line_min
    b.add(group, "stripe_us", "Writer deadline, one stripe period", b.stripe_s * 1e6, "us", 2)
    b.stripe_cycles = math.floor(b.stripe_s * mem_hz)
    b.add(group, "stripe_cycles", "Writer deadline", b.stripe_cycles, "clk_mem cycles")
    b.writes_aligned = words_per_stripe * p["cameras"]
    b.add(group, "writes_aligned", "Four stripes aligned, per channel", b.writes_aligned, "words")
    b.priority_at = math.floor(b.stripe_cycles * p["writer_priority_share"])
    priority_cycles = b.stripe_cycles - b.priority_at
    b.add(group, "writer_priority_cycles", "Writer priority window (second half)", priority_cycles, "clk_mem cycles")
    writer_capacity = math.floor(priority_cycles * p["efficiency"])
    b.add(group, "writer_capacity", "Words a channel moves in that window at 70%", writer_capacity, "words")
    b.add(group, "writer_margin", "Writer deadline margin", (writer_capacity / b.writes_aligned - 1) * 100, "%", 1)
    b.check("writer_deadline", "Four aligned stripes fit the writer priority window, words",
            b.writes_aligned, writer_capacity)

    # sdram and memory map
    group = "memory"
    peak = p["word_bytes"] * mem_hz
    b.add(group, "peak", "Peak per channel", peak / 1e6, "MB/s")
    b.budget = peak * p["efficiency"]
    b.add(group, "budget", "Budget per channel at 70%", b.budget / 1e6, "MB/s")
    channel_bytes = p["banks"] * p["rows"] * p["row_words"] * p["word_bytes"]
    b.add(group, "channel_bytes", "Capacity per channel", channel_bytes / 2 ** 20, "MiB")
    frames = p["cameras"] * p["buffers"]
    frame_bytes = p["camera_width"] * p["camera_height"] * p["bytes_per_pixel"]
    blocks_x = p["camera_width"] // block_pixels
    blocks_y = p["camera_height"] // p["block_rows"]
    b.add(group, "frame_blocks", "Blocks per frame", f"{blocks_x} x {blocks_y}")
    b.add(group, "stored_bytes", f"{frames} frames stored", frames * frame_bytes / 1e6, "MB", 2)
    b.add(group, "stored_bytes_channel", "Stored per channel", frames * frame_bytes / p["channels"] / 1e6, "MB", 2)
    region_words = p["region_blocks"] ** 2 * block_words // p["channels"]
    b.check("region_row", "Words of one region in one channel against an SDRAM row", region_words, p["row_words"])
    regions = math.ceil(blocks_x / p["region_blocks"]) * math.ceil(blocks_y / p["region_blocks"])
    rows_per_bank = math.ceil(regions / p["banks"])
    b.add(group, "frame_rows", "SDRAM rows per frame per channel", regions)
    b.add(group, "frame_rows_bank", "Rows per frame per bank", rows_per_bank)
    b.check("slot_rows", "Rows per frame per bank against the slot size", rows_per_bank, p["slot_rows"])
    bank_rows_used = frames * p["slot_rows"]
    b.add(group, "bank_rows_used", "Rows allocated per bank", bank_rows_used)
    b.check("memory_size", "Rows allocated per bank against rows per bank", bank_rows_used, p["rows"])
    refresh_interval = p["refresh_ms"] * 1e-3 / p["refresh_rows"] * mem_hz
    b.add(group, "refresh_share", "Refresh overhead, assumed timing", p["trfc"] / refresh_interval * 100, "%", 2)

    # channel loads
    group = "loads"
    base_shares = {view: p["second_share"] for view in p["rasters"]}
    base_over = {view: p["overfetch"] for view in p["rasters"]}
    requirement_reads = sum(b.average_rate.values()) * p["bytes_per_pixel"] * p["overfetch"] * (1 + p["second_share"])
    b.add(group, "reads_requirement", "View reads, frame-average rates", requirement_reads / 1e6, "MB/s", 1)
    b.add(group, "total_requirement", "Writes and reads, frame-average rates",
          (requirement_reads + b.write_rate) / 1e6, "MB/s", 1)
    average, aligned, reads = loads(p, b, base_shares, base_over)
    b.add(group, "average", "Average per channel, active-line reads", average, "MB/s", 1)
    b.add(group, "average_share", "Average per channel", average * 1e6 / peak * 100, "% of peak", 1)
    b.check("load_average", "Average channel load, MB/s", average, b.budget / 1e6)
    b.add(group, "aligned_reads", "Aligned-stripe peak, reads per channel", reads, "words")
    b.add(group, "aligned_words", "Aligned-stripe peak, words per channel", b.writes_aligned + reads, "words")
    b.add(group, "aligned_share", "Aligned-stripe peak", aligned * 100, "% of peak", 1)
    b.check("load_aligned", "Aligned-stripe channel load, share of peak", aligned, p["efficiency"])
    limit_words = p["efficiency"] * b.stripe_cycles - b.writes_aligned
    other = {view: b.active_rate[view] * b.stripe_s * (1 + p["second_share"]) * p["bytes_per_pixel"]
             / p["word_bytes"] / p["channels"] for view in p["rasters"]}
    single = (limit_words - other["720p"] * p["overfetch"]) / other["1080p"]
    b.add(group, "overfetch_1080p_alone", "1080p overfetch at 70%, 720p at 1.5", single, "", 3)
    common = limit_words / sum(other.values())
    b.add(group, "overfetch_common", "Common overfetch at 70%", common, "", 3)
    _, both_limits, _ = loads(p, b, base_shares, p["overfetch_limit"])
    b.add(group, "limits_share", "Aligned-stripe peak, both views at their limits", both_limits * 100,
          "% of peak", 1)
    b.check("overfetch_limits", "Aligned-stripe load with both views at their overfetch limits",
            both_limits, p["efficiency"])
    _, common_18, _ = loads(p, b, base_shares, {view: 1.8 for view in p["rasters"]})
    b.add(group, "common_18_share", "Aligned-stripe peak, both views at 1.8", common_18 * 100, "% of peak", 1)

    # refill latency and queue
    group = "latency"
    b.latency = collections.OrderedDict()
    b.latency["tag check and miss request"] = p["miss_request"]
    b.latency["block transfer ahead in the arbiter"] = p["transfer_ahead"]
    b.latency["refresh in progress"] = p["trfc"]
    b.latency["row miss (precharge, activate)"] = p["trp"] + p["trcd"]
    b.latency["CAS latency"] = p["cas"]
    b.latency["burst, two blocks in this channel"] = 2 * block_words
    b.latency["read capture"] = p["capture"]
    b.latency["refill buffer and write scheduler"] = p["refill_buffer"]
    b.latency["queue release"] = p["queue_release"]
    for label, cycles in b.latency.items():
        b.add(group, "latency_" + label.split()[0], label[0].upper() + label[1:], cycles, "clk_mem cycles")
    b.refill_latency = sum(b.latency.values())
    b.add(group, "refill_latency", "Refill latency", b.refill_latency, "clk_mem cycles")
    b.add(group, "queue_depth", "In-order queue depth", p["queue_depth"], "samples")
    b.add(group, "queue_margin", "Queue margin over the latency", (p["queue_depth"] / b.refill_latency - 1) * 100,
          "%", 1)
    b.check("queue_depth", "Refill latency against the queue depth", b.refill_latency, p["queue_depth"])

    # tile caches
    group = "cache"
    block_bytes = block_words * p["word_bytes"]
    b.cache_ebr = {}
    b.cache_ebr_tags_in_ebr = {}
    b.tag_luts = 0
    queue_ebr = math.ceil(p["queue_entry_bits"] / p["ebr_port_bits"])
    for view, blocks in p["cache_blocks"].items():
        data_ebr = math.ceil(blocks * block_bytes / p["ebr_bytes"])
        sets = blocks // p["cache_quadrants"] // p["cache_ways"]
        tag_read_bits = p["cache_ways"] * p["tag_entry_bits"]
        tag_ebr = p["cache_quadrants"] * math.ceil(tag_read_bits / p["ebr_port_bits"])
        tag_luts = math.ceil(blocks * p["tag_entry_bits"] / p["lut_ram_bits"]) * p["lut_ram_sites"]
        b.cache_ebr_tags_in_ebr[view] = data_ebr + tag_ebr + queue_ebr
        if p["tag_storage"] == "ebr":
            b.cache_ebr[view] = data_ebr + tag_ebr + queue_ebr
            tags = tag_ebr
        else:
            b.cache_ebr[view] = data_ebr + queue_ebr
            b.tag_luts += tag_luts
            tags = 0
        b.add(group, f"cache_blocks_{view}", f"Cache, {view}", blocks, "blocks")
        b.add(group, f"cache_sets_{view}", f"Sets per quadrant array, {view}", sets, f"of {p['cache_ways']} ways")
        b.add(group, f"tag_read_{view}", f"Tag bits read per cycle, {view}", p["cache_quadrants"] * tag_read_bits,
              "bits")
        b.add(group, f"tag_ebr_{view}", f"Tag arrays if held in EBR, {view}", tag_ebr, "EBR")
        b.add(group, f"tag_luts_{view}", f"Tag arrays if held in LUT RAM, {view}", tag_luts, "LUT sites")
        b.add(group, f"cache_ebr_{view}", f"Cache EBR (data, tags, queue), {view}",
              f"{data_ebr} + {tags} + {queue_ebr} = {b.cache_ebr[view]}")
        allowed = blocks * p["footprint_share"]
        b.add(group, f"footprint_allowed_{view}", f"Line footprint allowed, {view}", allowed, "blocks")
        b.check(f"footprint_{view}", f"Panorama line footprint in the {view} cache, blocks",
                p["footprint_blocks"], allowed)
        refetch = p["footprint_blocks"] * block_words / p["channels"]
        b.add(group, f"refetch_{view}", f"Refetch of a whole footprint per line, {view}",
              refetch / b.line_cycles[view] * 100, "% of peak", 0)
    b.add(group, "footprint_blocks", "Panorama line footprint, largest", p["footprint_blocks"], "blocks")
    b.check("cache_ways", "Ways per set in the 1080p cache", p["cache_ways"], 8, ">=")

    # second-sample cap and line fifo
    group = "line"
    b.caps = {}
    for view in p["rasters"]:
        cycles = math.floor(b.line_cycles[view])
        active = b.active_width[view]
        margin = math.ceil(p["stall_share"] * cycles)
        cap = min(active, (cycles - active - margin) // p["cap_step"] * p["cap_step"])
        b.caps[view] = cap
        b.add(group, f"line_samples_{view}", f"Samples per line at one a cycle, {view}", cycles)
        b.add(group, f"cap_{view}", f"Second-sample cap, {view}", cap, "samples")
        stall = cycles - active - cap
        b.add(group, f"stall_{view}", f"Stall margin, {view}", stall, "clk_mem cycles")
        b.add(group, f"stall_share_{view}", f"Stall margin, {view}", stall / cycles * 100, "% of line", 1)
        b.check(f"stall_{view}", f"Stall margin needed against the margin left at the cap, {view}, cycles",
                margin, stall)
    entries = p["fifo_ebr"] * p["fifo_ebr_entries"]
    b.add(group, "fifo_entries", "Line FIFO", entries, "entries of 18 bits")
    for view in p["rasters"]:
        b.add(group, f"fifo_lines_{view}", f"Line FIFO, {view}", entries / b.active_width[view], "lines", 1)
    ratio = p["mem_mhz"] / p["rasters"]["1080p"][4]
    cap = b.caps["1080p"]
    stall = math.floor(b.line_cycles["1080p"]) - b.active_width["1080p"] - cap
    lag_cycles = 2 * cap + stall - cap * ratio
    b.add(group, "lag_cycles", "Worst lag inside a 1080p line (cap and stalls first)", lag_cycles,
          "clk_mem cycles")
    lead_pixels = (lag_cycles + b.refill_latency) / ratio
    b.add(group, "lead_pixels", "Lead the FIFO must hold, 1080p", lead_pixels, "pixels")
    b.check("fifo_lead", "Lead needed against the line FIFO, pixels", lead_pixels, entries)
    b.fifo_entries = entries
    b.lead_pixels = {}
    for view in p["rasters"]:
        ratio = p["mem_mhz"] / p["rasters"][view][4]
        cycles = math.floor(b.line_cycles[view])
        cap = b.caps[view]
        stall = cycles - b.active_width[view] - cap
        lag = max(0.0, 2 * cap + stall - cap * ratio)
        b.lead_pixels[view] = (lag + b.refill_latency) / ratio

    channel_window(p, b, block_words)
    second_cap(p, b, block_words)

    # frame boundary lead
    group = "lead"
    drain = p["queue_depth"] * 2 * block_words + b.refill_latency
    b.add(group, "lead_writer", "Writer deadline", b.stripe_cycles, "clk_mem cycles")
    b.add(group, "lead_drain", "Cache drain", drain, "clk_mem cycles")
    b.add(group, "lead_invalidate", "Tag invalidation", p["invalidate"], "clk_mem cycles")
    refill_rate = p["efficiency"] - b.writes_aligned / b.stripe_cycles
    fill_words = len(p["rasters"]) * p["footprint_blocks"] * block_words / p["channels"]
    fill = fill_words / refill_rate
    b.add(group, "lead_fill_words", "First-line fill, both views, per channel", fill_words, "words")
    b.add(group, "lead_fill_rate", "Channel share left by aligned writes", refill_rate, "words per cycle", 3)
    b.add(group, "lead_fill", "First-line fill", fill, "clk_mem cycles")
    lead = b.stripe_cycles + drain + p["invalidate"] + fill
    b.add(group, "lead_cycles", "Lead needed", lead, "clk_mem cycles")
    lead_s = lead / mem_hz
    b.add(group, "lead_us", "Lead needed", lead_s * 1e6, "us", 1)
    line_1080 = p["rasters"]["1080p"][0] / (p["rasters"]["1080p"][4] * 1e6)
    line_720 = p["rasters"]["720p"][0] / (p["rasters"]["720p"][4] * 1e6)
    # the boundary is the raster frame start, the first line of vertical blanking
    lines = p["rasters"]["1080p"][1] - p["rasters"]["1080p"][3]
    b.lead_lines = lines
    b.add(group, "lead_lines_1080p", "Boundary ahead of the first active line, 1080p", lines, "lines")
    b.add(group, "lead_lines_720p", "Boundary ahead of the first active line, 720p", lines * line_1080 / line_720,
          "lines", 0)
    b.add(group, "lead_chosen_us", "Chosen lead", lines * line_1080 * 1e6, "us", 1)
    b.add(group, "lead_spare", "Lead margin", (lines * line_1080 / lead_s - 1) * 100, "%", 1)
    b.check("lead_blank", "Lead lines against 1080p vertical blanking",
            lines, p["rasters"]["1080p"][1] - p["rasters"]["1080p"][3])
    b.check("lead_need", "Lead needed against the chosen lead, us", lead_s * 1e6, lines * line_1080 * 1e6)

    # recovery after a relink
    group = "recovery"
    complete = p["camera_height"] * p["camera_line_us"] * 1e-6 * (1 + drift)
    written = complete + b.stripe_s
    output_period = frame_s
    from_vsync = written + output_period
    b.add(group, "recovery_written", "VSYNC to frame written", written * 1e3, "ms", 2)
    b.add(group, "recovery_vsync", "VSYNC to frame locked, at most", from_vsync * 1e3, "ms", 2)
    b.add(group, "recovery_vsync_frames", "Same, in output frames", from_vsync / output_period, "frames", 2)
    b.check("recovery_vsync", "Recovery from the first VSYNC with link up, output frames",
            from_vsync / output_period, 2.0)
    mid = frame_slow + from_vsync
    b.add(group, "recovery_mid", "Mid-frame relink to frame locked, at most", mid * 1e3, "ms", 1)
    b.add(group, "recovery_mid_frames", "Same, in output frames", math.ceil(mid / output_period), "frames")
    b.add(group, "recovery_slack", "Slack of the two-frame bound", (2 * output_period - from_vsync) * 1e3, "ms", 2)
    latest = output_period - b.stripe_s
    b.add(group, "recovery_latest", "Latest end of line 800 after its VSYNC for two frames", latest * 1e3, "ms", 2)
    b.add(group, "recovery_blank", "Camera vertical blanking needed for two frames",
          (frame_slow - latest) * 1e3, "ms", 2)

    # coordinate error budget
    group = "error"
    total = 0.0
    for stage, share in p["error_shares"].items():
        total += share
        px = share / 256
        if stage in ("ray", "rotation", "off-axis angle", "azimuth"):
            tolerance = f"{px / p['gain_px_per_rad']:.2e} rad"
        elif stage == "polynomial":
            tolerance = f"{px / p['gain_px_per_rad']:.2e} in r"
        else:
            tolerance = f"{px:.4f} px"
        b.add(group, "error_" + stage.replace(" ", "_"), f"{stage.capitalize()}: {share:g}/256 px", tolerance)
    ray_tolerance = p["error_shares"]["ray"] / 256 / p["gain_px_per_rad"]
    steps = p["rasters"]["1080p"][2]
    b.add(group, "error_accumulator", f"Step fraction bits for {steps} steps inside the ray share",
          math.ceil(math.log2(steps / (2 * ray_tolerance))), "bits")
    b.add(group, "error_reserve", f"Reserve: {p['error_budget'] - total:g}/256 px", "")
    b.add(group, "error_total", "Sum of shares", f"{total:g}/256 px")
    b.check("error_budget", "Sum of coordinate error shares, 1/256 px", total, p["error_budget"])

    # resources
    group = "resources"
    totals = [0, 0, 0]
    b.unit_rows = []
    for unit, (count, luts, ebr, multipliers) in p["units"].items():
        if ebr is None:
            ebr = b.cache_ebr["1080p"] if "1080p" in unit else b.cache_ebr["720p"] if "720p" in unit else p["fifo_ebr"]
        if unit.startswith("Camera"):
            ebr = b.stripe_ram_ebr
        b.unit_rows.append((unit, count, luts, ebr, multipliers))
        totals[0] += count * luts
        totals[1] += count * ebr
        totals[2] += count * multipliers
    if b.tag_luts:
        b.unit_rows.append(("Tag arrays in LUT RAM, both caches", 1, b.tag_luts, 0, 0))
        totals[0] += b.tag_luts
    tags_in_ebr = totals[1] - sum(b.cache_ebr.values()) + sum(b.cache_ebr_tags_in_ebr.values())
    b.add(group, "ebr_tags_in_ebr", "EBR, estimate with the tag arrays in EBR", tags_in_ebr)
    device = p["device"]
    for index, (name, key) in enumerate((("LUTs", "luts"), ("EBR", "ebr"), ("Multipliers", "multipliers"))):
        b.add(group, f"total_{key}", f"{name}, estimate", totals[index])
        b.add(group, f"device_{key}", f"{name}, device", device[key])
        b.add(group, f"requirement_{key}", f"{name}, requirements' table", p["requirement_totals"][index])
        b.check(f"device_{key}", f"{name} against the device", totals[index], device[key])
    b.totals = totals
    grown = [math.ceil(totals[0] * (1 + p["growth"]) - 1e-6), totals[1],
             math.ceil(totals[2] * (1 + p["growth"]) - 1e-6)]
    b.add(group, "grown_luts", "LUTs with every unit grown by a tenth", grown[0])
    b.add(group, "grown_multipliers", "Multipliers with every unit grown by a tenth", grown[2])
    b.add(group, "ebr_spare", "EBR left", device["ebr"] - totals[1])
    b.check("grown_luts", "LUTs after growth by a tenth", grown[0], device["luts"])
    b.check("grown_multipliers", "Multipliers after growth by a tenth", grown[2], device["multipliers"])

    # area budget
    group = "area"
    ceiling = [0, 0, 0, 0]
    required = [0, 0, 0]
    b.ceiling_rows = []
    for unit, (count, cells, flops, ebr, multipliers, luts, rams, products) in p["ceilings"].items():
        b.ceiling_rows.append((unit, count, cells, flops, ebr, multipliers))
        for index, value in enumerate((cells, flops, ebr, multipliers)):
            ceiling[index] += count * value
        for index, value in enumerate((luts, rams, products)):
            required[index] += count * value
    b.ceiling_totals = ceiling
    limit8, limit7 = p["pack_limits"]["8"], p["pack_limits"]["7"]
    b.add(group, "ceiling_cells", "Logic cells, sum of ceilings", ceiling[0])
    b.add(group, "ceiling_share", "Logic cells, sum of ceilings against the device", 100 * ceiling[0] / device["luts"],
          "%", 1)
    b.add(group, "ceiling_ff", "Flip-flops, sum of ceilings", ceiling[1])
    b.add(group, "ceiling_ebr", "EBR, sum of ceilings", ceiling[2])
    b.add(group, "ceiling_multipliers", "Multipliers, sum of ceilings", ceiling[3])
    grown_cells = math.ceil(ceiling[0] * (1 + p["growth"]) - 1e-6)
    b.add(group, "ceiling_grown", "Logic cells with every unit grown by a tenth", grown_cells)
    for grade, limit in (("8", limit8), ("7", limit7)):
        b.add(group, f"pack_cells_{grade}", f"Pack limit, grade {grade}, logic cells", limit[0])
    b.add(group, "pack_ff", "Pack limit, flip-flops", limit8[1])
    b.add(group, "pack_ebr", "Pack limit, EBR", limit8[2])
    b.add(group, "pack_multipliers", "Pack limit, multipliers", limit8[3])
    for index, (name, unit) in enumerate((("LUTs", "logic cells"), ("RAMs", "EBR"), ("multipliers", "multipliers"))):
        source = ceiling[0] if index == 0 else ceiling[index + 1]
        b.add(group, f"difference_{index}", f"Sum of ceilings over the requirements' {required[index]:,} {name}",
              f"{source - required[index]:+,}", unit)
    b.required_totals = required
    names = ("cells", "ff", "ebr", "multipliers")
    for index, name in enumerate(names):
        b.check(f"ceiling_{name}", f"Sum of {name} ceilings against the grade 8 pack limit", ceiling[index],
                limit8[index])
        device_limit = (device["luts"], device["luts"], device["ebr"], device["multipliers"])[index]
        b.check(f"pack_{name}", f"Grade 8 pack limit of {name} against the device", limit8[index], device_limit)
    b.check("ceiling_grown", "Ceilings grown by a tenth against the grade 7 pack limit", grown_cells, limit7[0])
    b.check("pack_grade7", "Grade 7 pack limit of logic cells against the device", limit7[0], device["luts"])

    # pins
    group = "pins"
    used = collections.Counter()
    pins = 0
    for name, each, count, placement in p["interfaces"]:
        pins += each * count
        for bank, share in placement.items():
            used[bank] += each * share
    b.pins_used = used
    for bank, members in p["bank_groups"].items():
        capacity = sum(p["bank_pins"][member] for member in members)
        b.add(group, f"bank_{bank}", f"Bank {bank}", f"{used[bank]} of {capacity}")
        b.check(f"bank_{bank.replace(' ', '_')}", f"Pins used in bank {bank}", used[bank], capacity)
    b.add(group, "pins_used", "Pins used", pins)
    b.add(group, "pins_device", "Pins in CABGA554", device["pins"])
    b.check("pins", "Pins used against the package", pins, device["pins"])
    b.check("pins_banks", "Package pins against the sum of bank sizes", device["pins"], sum(p["bank_pins"].values()))
    b.pins_total = pins

    review_cases(p, b)
    return b


def channel_window(p, b, block_words):
    group = "window"
    b.add(group, "window_stripe", "Writer deadline, one stripe period", b.stripe_cycles, "clk_mem cycles")
    b.add(group, "window_writes", "Four stripes aligned, per channel", b.writes_aligned, "words")
    queue_slack = p["queue_depth"] - b.refill_latency
    b.add(group, "window_queue", "Refill queue beyond the refill latency", queue_slack, "clk_mem cycles")
    spare = {}
    for view in p["rasters"]:
        ratio = p["mem_mhz"] / p["rasters"][view][4]
        spare[view] = (b.fifo_entries - b.lead_pixels[view]) * ratio
        b.add(group, f"window_fifo_{view}", f"Line FIFO beyond the line budget's lead, {view}",
              spare[view], "clk_mem cycles")
    b.refill_hold = queue_slack + min(spare.values())
    b.add(group, "window_hold", "Longest refill hold without an underrun", b.refill_hold, "clk_mem cycles")
    b.add(group, "window_priority", "Writers take priority after", b.priority_at, "clk_mem cycles")
    finish = b.priority_at + b.refill_hold
    b.add(group, "window_finish", "Latest end of an aligned stripe set", finish, "clk_mem cycles")
    shortest = b.writes_aligned / p["efficiency"]
    b.add(group, "window_shortest", "Shortest window an aligned stripe set alone keeps under 70%", shortest,
          "clk_mem cycles")
    b.window = b.stripe_cycles
    b.add(group, "window", "Window of the 70% budget", b.window, "clk_mem cycles")
    b.add(group, "window_us", "Window of the 70% budget", b.window / p["mem_mhz"], "us", 2)
    b.check("window_writes", "Aligned stripe set alone against 70% of the window, words", b.writes_aligned,
            p["efficiency"] * b.window)
    b.check("window_deadline", "Writer priority point plus the refill hold against the writer deadline, cycles",
            finish, b.stripe_cycles)

    # refills ahead of the priority point delay the writers, whose rest then holds the refills
    b.half = b.priority_at
    b.burst_limit = p["efficiency"] * (b.priority_at + b.refill_hold) - b.writes_aligned
    b.add(group, "window_half", "Refill burst window (to the priority point)", b.half, "clk_mem cycles")
    b.add(group, "window_burst", "Refill words per channel allowed in that window", b.burst_limit, "words")
    b.add(group, "window_burst_share", "Same, as a share of the window's peak", b.burst_limit / b.half * 100,
          "% of peak", 1)
    b.add(group, "window_read_words", "Words per channel of a sample at the read model's overfetch",
          p["bytes_per_pixel"] * p["overfetch"] / p["word_bytes"] / p["channels"], "words", 3)
    nominal = sum(b.active_rate[view] * b.half / (p["mem_mhz"] * 1e6) * (1 + p["second_share"])
                  * p["bytes_per_pixel"] * p["overfetch"] / p["word_bytes"] / p["channels"] for view in p["rasters"])
    b.add(group, "window_burst_nominal", "Refills in that window at the read model", nominal, "words")
    b.check("refill_burst", "Refills at the read model before the priority point against the burst limit, words",
            nominal, b.burst_limit)


def second_cap(p, b, block_words):
    group = "cap"
    per_sample = p["bytes_per_pixel"] * p["overfetch"] / p["word_bytes"] / p["channels"]
    refills = p["efficiency"] * b.stripe_cycles - b.writes_aligned
    b.add(group, "cap_refills", "Refill words per channel in a stripe period at 70%", refills, "words")
    pixels = {view: b.active_rate[view] * b.stripe_s for view in p["rasters"]}
    for view in p["rasters"]:
        b.add(group, f"cap_pixels_{view}", f"Pixels in a stripe period, {view}", pixels[view])
    samples = refills / per_sample
    share = samples / sum(pixels.values()) - 1
    b.add(group, "cap_samples", "Samples per channel budget in a stripe period", samples)
    b.add(group, "cap_share", "Second samples per pixel, both views alike", share, "", 3)
    b.cap_clamp = {}
    for view in p["rasters"]:
        channel = min(b.active_width[view],
                      math.floor(share * b.active_width[view] / p["cap_step"]) * p["cap_step"])
        derived = min(channel, b.caps[view])
        b.cap_clamp[view] = p["second_cap_clamp"][view]
        b.add(group, f"cap_channel_{view}", f"Second-sample cap from the channel budget, {view}", channel, "samples")
        b.add(group, f"cap_line_{view}", f"Second-sample cap from the line budget, {view}", b.caps[view], "samples")
        b.add(group, f"cap_clamp_{view}", f"SECOND_CAP clamp, {view}", b.cap_clamp[view], "samples")
        b.check(f"cap_clamp_{view}", f"SECOND_CAP clamp against the smaller derived cap, {view}",
                b.cap_clamp[view], derived)
    at_caps = {view: b.cap_clamp[view] / b.active_width[view] for view in p["rasters"]}
    _, aligned, _ = loads(p, b, at_caps, {view: p["overfetch"] for view in p["rasters"]})
    b.add(group, "cap_aligned", "Aligned-stripe peak, every line at its clamp", aligned * 100, "% of peak", 1)
    b.check("cap_aligned", "Aligned-stripe load with every line at its SECOND_CAP clamp", aligned, p["efficiency"])
    burst = sum(pixels[view] * b.half / b.stripe_cycles * (1 + at_caps[view]) * per_sample for view in p["rasters"])
    b.add(group, "cap_burst", "Refills before the priority point, every line at its clamp", burst, "words")
    b.check("cap_burst", "Refills at the clamps before the priority point against the burst limit, words",
            burst, b.burst_limit)

    # r14: the line cap alone
    r14 = {"1080p": b.caps["1080p"] / b.active_width["1080p"], "720p": p["r14_share_720p"]}
    _, aligned, reads = loads(p, b, r14, {view: p["overfetch"] for view in p["rasters"]})
    b.add(group, "cap_r14", f"1080p at the line cap, 720p at {p['r14_share_720p']:g} of its pixels",
          f"{b.writes_aligned + reads:,.0f} words, {aligned * 100:.1f}% of peak")
    b.cases.append(("R14 line cap alone breaks the aligned-stripe peak", aligned > p["efficiency"]))

    # refill credit
    group = "credit"
    budget = refills / block_words
    b.add(group, "credit_budget", "Refill blocks per channel in a stripe period at 70%", budget, "blocks", 1)
    depth = p["credit_depth"]
    b.add(group, "credit_depth", "Credit depth", depth, "blocks")
    highest = (budget - depth) / b.stripe_cycles
    b.add(group, "credit_highest", "Highest rate, budget less the depth over a stripe period", highest,
          "blocks a cycle", 5)
    rate = p["credit_rate_65536"] / 65536
    b.add(group, "credit_rate", f"Credit rate, {p['credit_rate_65536']}/65536", rate, "blocks a cycle", 5)
    most = rate * b.stripe_cycles + depth
    b.add(group, "credit_most", "Most refill words per channel in a stripe period", most * block_words, "words")
    b.add(group, "credit_share", "Same, with the aligned stripe set", (most * block_words + b.writes_aligned)
          / b.stripe_cycles * 100, "% of peak", 1)
    b.check("credit_rate", "Refill blocks the credit lets through in a stripe period against the budget",
            most, budget)
    # a window of two by two blocks holds two blocks of each channel
    per_sample = 2
    reserve = p["input_buffer_samples"] * per_sample
    b.add(group, "credit_reserve", "Reserve, input buffer of samples past geometry", reserve, "blocks")
    b.check("credit_depth", "Reserve and one sample's blocks against the credit depth, blocks",
            reserve + per_sample, depth)
    burst = (rate * b.half + depth) * block_words
    b.add(group, "credit_burst", "Most refill words per channel before the priority point", burst, "words")
    b.check("credit_burst", "Refill words the credit lets through before the priority point against the burst limit",
            burst, b.burst_limit)


def review_cases(p, b):
    columns = {view: b.active_width[view] for view in p["rasters"]}

    # s1: blend band against coverage, level cameras 90 degrees apart
    group = "s1"
    for band in p["band_cases_deg"]:
        shares = {}
        for view, width in columns.items():
            wanted, covered = second_share(p["camera_azimuths_deg"], band, p["field_limit_deg"], None, width)
            taken = min(wanted, b.caps[view])
            shares[view] = taken / width
            b.add(group, f"s1_{band:g}_{view}", f"Band {band:g} deg, {view}: second samples per line",
                  f"{wanted} wanted, {taken} taken, {width - covered} substituted")
            b.check(f"s1_cap_{band:g}_{view}", f"Band {band:g} deg, {view}, wanted second samples against the cap",
                    wanted, b.caps[view])
        average, aligned, _ = loads(p, b, shares, {view: p["overfetch"] for view in p["rasters"]})
        b.add(group, f"s1_{band:g}_loads", f"Band {band:g} deg: average and aligned-stripe load",
              f"{average:.1f} MB/s, {aligned * 100:.1f}% of peak")
        b.check(f"s1_average_{band:g}", f"Band {band:g} deg, average channel load, MB/s", average, b.budget / 1e6)
        b.check(f"s1_aligned_{band:g}", f"Band {band:g} deg, aligned-stripe load", aligned, p["efficiency"])
    band = 0.0
    while True:
        shares = {view: second_share(p["camera_azimuths_deg"], band + 0.5, p["field_limit_deg"], None,
                                     width)[0] / width for view, width in columns.items()}
        if loads(p, b, shares, {view: p["overfetch"] for view in p["rasters"]})[1] > p["efficiency"] or band >= 90:
            break
        band += 0.5
    b.add(group, "s1_band_limit", "Widest band that keeps the aligned-stripe load under 70%", band, "deg", 1)
    b.check("s1_band_supported", "Supported band against the widest band that closes, deg",
            p["band_supported_deg"], band)

    # earlier single limit, kept to show that the fault still reproduces
    shares = {}
    single = {}
    for view, width in columns.items():
        wanted, _ = second_share(p["camera_azimuths_deg"], 0, 0, p["single_limit_deg"], width)
        single[view] = wanted
        shares[view] = min(wanted, b.caps[view]) / width
    average, aligned, _ = loads(p, b, shares, {view: p["overfetch"] for view in p["rasters"]})
    b.add(group, "s1_single", f"Single limit of {p['single_limit_deg']:g} deg: second samples wanted, 1080p and 720p",
          f"{single['1080p']} and {single['720p']}")
    b.add(group, "s1_single_loads", f"Single limit of {p['single_limit_deg']:g} deg: average and aligned-stripe load",
          f"{average:.1f} MB/s, {aligned * 100:.1f}% of peak")
    b.cases.append(("S1 single limit breaks the average load", average > b.budget / 1e6))
    narrow, _ = second_share(p["camera_azimuths_deg"], 0, 0, p["narrow_limit_deg"], columns["1080p"])
    b.add(group, "s1_single_56", f"Single limit of {p['narrow_limit_deg']:g} deg: second-sample share, 1080p",
          narrow / columns["1080p"] * 100, "%", 1)

    # s2: ground-plane ranking
    group = "s2"
    point = (7.0, 4.5, 0.0)
    cameras = {"front": ((5.0, 0.0, 2.0), (1.0, 0.0, 0.0)), "left": ((-3.0, 2.0, 2.0), (0.0, 1.0, 0.0))}
    raw = {}
    normalized = {}
    for name, (position, axis) in cameras.items():
        ray = tuple(a - c for a, c in zip(point, position))
        z = sum(r * a for r, a in zip(ray, axis))
        length = math.sqrt(sum(r * r for r in ray))
        raw[name] = z
        normalized[name] = z / length
        b.add(group, f"s2_{name}", f"{name.capitalize()} camera ray {ray}",
              f"z {z:.2f}, length {length:.3f}, {math.degrees(math.acos(z / length)):.1f} deg")
    raw_pick = max(raw, key=raw.get)
    fixed_pick = max(normalized, key=normalized.get)
    b.add(group, "s2_raw", "Nearest by raw z", raw_pick)
    b.add(group, "s2_fixed", "Nearest by z over ray length", fixed_pick)
    b.cases.append(("S2 raw z picks the wrong camera", raw_pick == "left"))
    b.check("s2_ranking", "Ranking by angular distance picks the front camera",
            int(fixed_pick == "front"), 1, ">=")

    # s4: pixel-domain resets
    group = "s4"
    earlier = raster_search("earlier")
    b.add(group, "s4_earlier", "Earlier rule", earlier["summary"])
    b.cases.append(("S4 earlier rule deadlocks", earlier["deadlock"] is not None))
    b.s4_trace = earlier["deadlock"]
    chosen = raster_search(p["raster_rule"])
    b.add(group, "s4_fixed", f"Rule in force ({p['raster_rule']})", chosen["summary"])
    b.check("s4_deadlock", "Rule in force, reachable states with no way to both running", chosen["stuck"], 0)
    b.check("s4_misaligned", "Rule in force, reachable states with two free-running rasters",
            chosen["misaligned"], 0)
    stale = raster_search("fixed, stale views")
    b.add(group, "s4_stale", "Fixed rule decided on stale views", stale["summary"])
    b.cases.append(("S4 stale views start both rasters alone", stale["misaligned"] > 0))


def raster_search(rule):
    # state: raster 0, raster 1, the other's state as seen by raster 0 and by raster 1, aligned flag
    start = ("run", "run", "run", "run", True)
    stale = rule == "fixed, stale views"

    def state_of(rasters, views, aligned):
        if not stale:
            views = [rasters[1], rasters[0]]
        return (rasters[0], rasters[1], views[0], views[1], aligned)

    def internal(state):
        rasters = [state[0], state[1]]
        views = [state[2], state[3]] if stale else [state[1], state[0]]
        aligned = state[4]
        result = []
        for index in (0, 1):
            other = rasters[1 - index]
            if rasters[index] == "wait":
                if rule == "earlier":
                    alone = False
                elif index == 0:
                    alone = views[0] != "run"
                else:
                    alone = views[1] == "reset"
                started = list(rasters)
                started[index] = "run"
                if alone:
                    result.append((f"raster {index} starts alone",
                                   state_of(started, views, aligned and other != "run")))
                if other == "run":
                    result.append((f"raster {index} joins at the other's frame start",
                                   state_of(started, views, True)))
            if stale and views[index] != other:
                updated = list(views)
                updated[index] = other
                result.append((f"raster {index} sees the other as {other}", state_of(rasters, updated, aligned)))
        return result

    def environment(state, decides_once):
        rasters = [state[0], state[1]]
        views = [state[2], state[3]]
        result = []
        for index in (0, 1):
            new = list(rasters)
            if rasters[index] != "reset":
                new[index] = "reset"
                label = f"clk_pix{index} reset asserted"
            else:
                new[index] = "wait"
                label = f"clk_pix{index} reset released"
                if decides_once and rasters[1 - index] == "reset":
                    new[index] = "run"
            aligned = state[4] or new.count("run") < 2
            result.append((label, state_of(new, views, aligned)))
        return result

    # the earlier rule decides once, at release: alone if the other is in reset, otherwise wait to join
    decides_once = rule == "earlier"
    parent = {start: None}
    queue = collections.deque([start])
    while queue:
        state = queue.popleft()
        for label, new in internal(state) + environment(state, decides_once):
            if new not in parent:
                parent[new] = (state, label)
                queue.append(new)

    stuck = []
    misaligned = 0
    for state in parent:
        r0, r1 = state[0], state[1]
        if r0 == "run" and r1 == "run" and not state[4]:
            misaligned += 1
        if "reset" in (r0, r1):
            continue
        seen = {state}
        frontier = [state]
        while frontier:
            current = frontier.pop()
            for _, new in internal(current):
                if new not in seen:
                    seen.add(new)
                    frontier.append(new)
        if not any(s[0] == "run" and s[1] == "run" for s in seen):
            stuck.append(state)

    deadlock = None
    if stuck:
        target = min(stuck, key=lambda s: depth(parent, s))
        trace = []
        state = target
        while parent[state] is not None:
            state, label = parent[state]
            trace.append(label)
        deadlock = list(reversed(trace)) + [f"stuck with raster 0 {target[0]} and raster 1 {target[1]}"]
    summary = (f"{len(parent)} states, {len(stuck)} with no way to both running, "
               f"{misaligned} with two free-running rasters")
    return {"summary": summary, "stuck": len(stuck), "misaligned": misaligned, "deadlock": deadlock}


def depth(parent, state):
    count = 0
    while parent[state] is not None:
        state = parent[state][0]
        count += 1
    return count


GROUPS = collections.OrderedDict([
    ("camera", "Camera timing"), ("raster", "Output rasters"), ("writer", "Stripe RAM and tile writer"),
    ("memory", "SDRAM and memory map"), ("loads", "Channel loads"), ("latency", "Refill latency"),
    ("cache", "Tile caches"), ("line", "Line budget"), ("window", "Channel load window"),
    ("cap", "Second-sample cap and the channels"), ("credit", "Refill credit"), ("lead", "Frame boundary lead"),
    ("recovery", "Relink recovery"), ("error", "Coordinate error budget"), ("resources", "Resources"),
    ("area", "Area budget"), ("pins", "Pins"), ("s1", "Blend band and coverage"), ("s2", "Ground-plane ranking"),
    ("s4", "Pixel-domain resets"),
])


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def group_rows(b, group):
    return [(f.label, number(f.value, f.digits), f.unit) for f in b.figures if f.group == group]


def rst_block(b, group):
    if group == "ceilings":
        rows = [(unit, count, f"{cells:,}", f"{flops:,}", ebr, multipliers)
                for unit, count, cells, flops, ebr, multipliers in b.ceiling_rows]
        total = b.ceiling_totals
        rows.append(("Sum, each ceiling times its count", "", f"{total[0]:,}", f"{total[1]:,}", total[2], total[3]))
        lines = table(rows, ("Unit", "Count", "Logic cells", "Flip-flops", "EBR", "Multipliers"))
    elif group == "units":
        rows = [(unit, count, f"{luts:,}", ebr, multipliers) for unit, count, luts, ebr, multipliers in b.unit_rows]
        rows.append(("Total", "", f"{b.totals[0]:,}", b.totals[1], b.totals[2]))
        lines = table(rows, ("Unit", "Count", "LUTs each", "EBR each", "Multipliers each"))
    else:
        lines = table(group_rows(b, group), ("Figure", "Value", "Unit"))
    return [f".. generated by scripts/budgets.py --rst {group}, do not edit", ""] + lines


def print_report(b):
    for group, title in GROUPS.items():
        print(title)
        for label, value, unit in group_rows(b, group):
            print(f"  {label:<62} {value:>24} {unit}")
        print()
    if getattr(b, "s4_trace", None):
        print("Earlier rule deadlock sequence")
        for step in b.s4_trace:
            print(f"  {step}")
        print()
    print("Review cases reproduced")
    for label, held in b.cases:
        print(f"  {'yes' if held else 'NO ':<4} {label}")
    print()
    print("Checks")
    for check in b.checks:
        print(f"  {'pass' if check.ok else 'FAIL':<5} {check.label}: {number(check.value, 3 if isinstance(check.value, float) else 0)}"
              f" {check.relation} {number(check.limit, 3 if isinstance(check.limit, float) else 0)}")


def failures(b):
    found = [check.label for check in b.checks if not check.ok]
    found += [f"review case not reproduced: {label}" for label, held in b.cases if not held]
    return found


block_pattern = re.compile(r"^\.\. budgets (\w+)\n(.*?)^\.\. end budgets\n", re.M | re.S)


def doc_render(b, text):
    def replace(match):
        group = match.group(1)
        if group not in ("units", "ceilings") and group not in GROUPS:
            raise SystemExit(f"unknown budgets group {group}")
        return f".. budgets {group}\n\n" + "\n".join(rst_block(b, group)) + "\n\n.. end budgets\n"
    rendered, count = block_pattern.subn(replace, text)
    if count == 0:
        raise SystemExit("no budgets blocks found")
    return rendered


def device_db(path, p):
    path = pathlib.Path(path)
    database = path / "ECP5" / "LFE5U-85F"
    iodb = json.loads((database / "iodb.json").read_text())
    tiles = json.loads((database / "tilegrid.json").read_text())
    package = iodb["packages"]["CABGA554"]
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    banks = collections.Counter(str(meta[(v["row"], v["col"], v["pio"])]["bank"]) for v in package.values())
    luts = 8 * sum(1 for tile in tiles.values() if tile["type"] == "PLC2")
    found = []
    if len(package) != p["device"]["pins"]:
        found.append(f"package pins {len(package)} against {p['device']['pins']}")
    if dict(banks) != p["bank_pins"]:
        found.append(f"bank sizes {dict(sorted(banks.items()))} against {p['bank_pins']}")
    if luts != p["device"]["luts"]:
        found.append(f"LUTs {luts} against {p['device']['luts']}")
    print(f"device database: {len(package)} pins, banks {dict(sorted(banks.items()))}, {luts} LUTs")
    return found


def pin_file(path, b, p):
    used = collections.Counter()
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            used[row["bank"]] += 1
    found = []
    total = sum(used.values())
    if total != b.pins_total:
        found.append(f"pin file has {total} pins against {b.pins_total}")
    for group, members in p["bank_groups"].items():
        count = sum(used[member] for member in members)
        if count != b.pins_used[group]:
            found.append(f"pin file uses {count} pins in bank {group} against {b.pins_used[group]}")
    print(f"pin file: {total} pins")
    return found


SELFTESTS = [
    ("overfetch 2.1", lambda p: p.update(overfetch=2.1), "load_average"),
    ("second-sample share 0.5", lambda p: p.update(second_share=0.5), "load_aligned"),
    ("720p cache back to 1,024 blocks", lambda p: p["cache_blocks"].update({"720p": 1024}), "footprint_720p"),
    ("four ways", lambda p: p.update(cache_ways=4), "cache_ways"),
    ("channel efficiency 55%", lambda p: p.update(efficiency=0.55), "writer_deadline"),
    ("four buffers per camera", lambda p: p.update(buffers=4, slot_rows=400), "memory_size"),
    ("geometry at 40 multipliers", lambda p: p["units"]["Ray, rotation and fisheye geometry"].__setitem__(3, 40),
     "device_multipliers"),
    ("cache data at 4,096 blocks", lambda p: p["cache_blocks"].update({"1080p": 4096}), "device_ebr"),
    ("tag arrays in EBR", lambda p: p.update(tag_storage="ebr"), "device_ebr"),
    ("geometry at 40,000 LUTs", lambda p: p["units"]["Ray, rotation and fisheye geometry"].__setitem__(1, 40000),
     "device_luts"),
    ("geometry ceiling of 13,000 logic cells",
     lambda p: p["ceilings"]["Geometry, with projection, tables, setup and queues"].__setitem__(1, 13000),
     "ceiling_cells"),
    ("cache ceiling of 71 EBR", lambda p: p["ceilings"]["Tile cache and prefetcher, 2,048 blocks"].__setitem__(3, 71),
     "ceiling_ebr"),
    ("grade 7 limit of 64,000 logic cells", lambda p: p["pack_limits"]["7"].__setitem__(0, 64000), "ceiling_grown"),
    ("a third video port", lambda p: p["interfaces"].append(["Video", 20, 1, {"4": 1}]), "bank_4"),
    ("queue of 64 samples", lambda p: p.update(queue_depth=64), "queue_depth"),
    ("error shares over 1/16", lambda p: p["error_shares"].update(polynomial=8.0), "error_budget"),
    ("band of 70 deg", lambda p: p.update(band_cases_deg=[10.0, 70.0]), "s1_cap_70_1080p"),
    ("negative freshness guard", lambda p: p.update(freshness_guard=-1000), "freshness"),
    ("camera line of 41.6 us", lambda p: p.update(camera_line_us=41.6), "recovery_vsync"),
    ("both overfetch limits 1.8", lambda p: p["overfetch_limit"].update({"720p": 1.8}), "overfetch_limits"),
    ("earlier rule for the rasters", lambda p: p.update(raster_rule="earlier"), "s4_deadlock"),
    ("supported band 45 deg", lambda p: p.update(band_supported_deg=45.0), "s1_band_supported"),
    ("line FIFO of one EBR", lambda p: p.update(fifo_ebr=1), "refill_burst"),
    ("writers urgent at 0.8 of the deadline", lambda p: p.update(writer_priority_share=0.8), "window_deadline"),
    ("SECOND_CAP clamp of 1,400 at 1080p", lambda p: p["second_cap_clamp"].update({"1080p": 1400}),
     "cap_clamp_1080p"),
    ("SECOND_CAP clamp of 1,280 at 720p", lambda p: p["second_cap_clamp"].update({"720p": 1280}), "cap_aligned"),
    ("credit rate of 1,600/65536", lambda p: p.update(credit_rate_65536=1600), "credit_rate"),
    ("credit depth of 32 blocks", lambda p: p.update(credit_depth=32), "credit_depth"),
]


def selftest():
    passed = 0
    failed = 0
    base = derive(copy.deepcopy(INPUTS))
    if failures(base):
        print(f"FAIL nominal inputs break: {failures(base)}")
        failed += 1
    else:
        print("pass nominal inputs close every budget")
        passed += 1
    for label, mutate, expected in SELFTESTS:
        inputs = copy.deepcopy(INPUTS)
        mutate(inputs)
        b = derive(inputs)
        broken = [check.key for check in b.checks if not check.ok]
        if expected in broken:
            print(f"pass {label}: --check fails on {expected}")
            passed += 1
        else:
            print(f"FAIL {label}: expected {expected} to fail, failing {broken}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="exit non-zero if a budget is broken")
    parser.add_argument("--selftest", action="store_true", help="show that --check fails on bad inputs")
    parser.add_argument("--rst", metavar="GROUP", help="print one group as a reStructuredText table")
    parser.add_argument("--doc-check", metavar="RST", help="fail if the generated tables in RST are stale")
    parser.add_argument("--doc-update", metavar="RST", help="rewrite the generated tables in RST")
    parser.add_argument("--device-db", metavar="DIR", help="compare the device figures with a Trellis database")
    parser.add_argument("--pins", metavar="CSV", help="compare the pin plan with the interface table")
    parser.add_argument("--inputs", action="store_true", help="print the inputs as JSON")
    parser.add_argument("--set", metavar="KEY=JSON", action="append", default=[],
                        help="override one top-level input, for example efficiency=0.55")
    args = parser.parse_args()

    inputs = copy.deepcopy(INPUTS)
    for item in args.set:
        key, _, text = item.partition("=")
        if key not in inputs:
            sys.exit(f"unknown input {key}")
        try:
            inputs[key] = json.loads(text)
        except json.JSONDecodeError as error:
            sys.exit(f"bad value for {key}: {error}")

    if args.selftest:
        sys.exit(0 if selftest() else 1)
    if args.inputs:
        print(json.dumps({key: {"value": value, "assumed": key in ASSUMED} for key, value in inputs.items()},
                         indent=1))
        return
    b = derive(inputs)
    if args.rst:
        print("\n".join(rst_block(b, args.rst)))
        return
    if args.doc_check or args.doc_update:
        path = pathlib.Path(args.doc_check or args.doc_update)
        text = path.read_text()
        rendered = doc_render(b, text)
        if args.doc_update:
            path.write_text(rendered)
            return
        if rendered != text:
            sys.exit(f"{path}: generated tables are stale, run scripts/budgets.py --doc-update {path}")
        print(f"{path}: generated tables up to date")
        return

    problems = []
    try:
        if args.device_db:
            problems += device_db(args.device_db, inputs)
        if args.pins:
            problems += pin_file(args.pins, b, inputs)
    except (OSError, KeyError, ValueError) as error:
        problems.append(f"cannot read: {error}")
    if args.device_db or args.pins:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1 if problems else 0)

    print_report(b)
    broken = failures(b)
    if args.check:
        print()
        if broken:
            print(f"{len(broken)} budgets broken")
            sys.exit(1)
        print(f"all {len(b.checks)} budgets close")


if __name__ == "__main__":
    main()
