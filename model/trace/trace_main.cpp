#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <string>

#include "checks.h"
#ifdef SVM_TRACE_GEOMETRY
#include "geometry_source.h"
#endif
#include "samples.h"
#include "scene.h"
#include "simulator.h"
#include "svm_regs.h"

using namespace svm::trace;

namespace {

void usage() {
  std::cerr << "usage: svm_trace [--size full|short] [--kind edge|seam|panorama] [--pitch DEG] [--band RAD]\n"
               "                 [--regs FILE] [--write-regs FILE] [--ways N] [--blocks N] [--replacement lru|plru]\n"
               "                 [--row-factor K] [--camera-factor K] [--queue-depth N] [--camera-phase CYCLES]\n"
               "                 [--stamp-group N] [--samples standin|geometry] [--judge auto|all|functional] [--cap-clamp on|off]\n"
               "                 [--credit RATE,DEPTH,RESERVE|off] [--second-cap CAP0,CAP1] [--name TEXT] [--report FILE] [--csv FILE] [--lines FILE]\n";
}

std::string format(double value, int digits = 3) {
  char text[64];
  std::snprintf(text, sizeof text, "%.*f", digits, value);
  return text;
}

}  // namespace

int main(int argc, char** argv) {
  try {
    RunConfig config;
    SceneOptions options;
    std::string size_name = "full", regs, write_regs, report_path, csv_path, lines_path, name;
    int ways = 16, blocks = 2048;
    Replacement replacement = Replacement::plru;
    int row_factor = 9, camera_factor = 0, stamp_group = 0;
    std::string judge = "auto", hash = "add", samples = "standin", cap_clamp = "on";
    bool credit_given = false;
    int forced_cap[2] = {-1, -1};

    for (int k = 1; k < argc; ++k) {
      std::string option = argv[k];
      auto value = [&]() -> std::string {
        if (k + 1 >= argc) throw std::runtime_error("missing value for " + option);
        return argv[++k];
      };
      if (option == "--size") size_name = value();
      else if (option == "--kind") options.kind = value();
      else if (option == "--pitch") options.pitch_degrees = std::stod(value());
      else if (option == "--band") options.blend_band = std::stod(value());
      else if (option == "--regs") regs = value();
      else if (option == "--write-regs") write_regs = value();
      else if (option == "--ways") ways = std::stoi(value());
      else if (option == "--blocks") blocks = std::stoi(value());
      else if (option == "--replacement") {
        std::string text = value();
        if (text == "lru") replacement = Replacement::lru;
        else if (text == "plru") replacement = Replacement::plru;
        else throw std::runtime_error("unknown replacement " + text);
      } else if (option == "--row-factor") row_factor = std::stoi(value());
      else if (option == "--camera-factor") camera_factor = std::stoi(value());
      else if (option == "--stamp-group") stamp_group = std::stoi(value());
      else if (option == "--hash") {
        hash = value();
        if (hash != "add" && hash != "xor") throw std::runtime_error("unknown hash " + hash);
      }
      else if (option == "--queue-depth") config.queue_depth = std::stoi(value());
      else if (option == "--camera-phase") config.camera_phase = std::stoll(value());
      else if (option == "--name") name = value();
      else if (option == "--judge") judge = value();
      else if (option == "--samples") samples = value();
      else if (option == "--cap-clamp") {
        cap_clamp = value();
        if (cap_clamp != "on" && cap_clamp != "off") throw std::runtime_error("unknown cap clamp " + cap_clamp);
      } else if (option == "--credit") {
        credit_given = true;
        std::string text = value();
        if (text == "off") config.credit_rate = config.credit_depth = 0;
        else if (std::sscanf(text.c_str(), "%lf,%lf,%lf", &config.credit_rate, &config.credit_depth,
                             &config.credit_reserve) != 3 || config.credit_rate < 0 || config.credit_depth < 4 ||
                 config.credit_reserve < 0 || config.credit_reserve > config.credit_depth)
          throw std::runtime_error("--credit needs RATE,DEPTH,RESERVE (depth at least 4) or off");
      } else if (option == "--second-cap") {
        std::string text = value();
        size_t comma = text.find(',');
        forced_cap[0] = std::stoi(text.substr(0, comma));
        forced_cap[1] = comma == std::string::npos ? forced_cap[0] : std::stoi(text.substr(comma + 1));
      }
      else if (option == "--report") report_path = value();
      else if (option == "--csv") csv_path = value();
      else if (option == "--lines") lines_path = value();
      else {
        usage();
        throw std::runtime_error("unknown option " + option);
      }
    }

    if (size_name == "full") {
      config.size = Size::full();
      // refill credit of the full-size design, in blocks of one channel
      if (!credit_given) {
        config.credit_rate = 1451.0 / 65536;
        config.credit_depth = 64;
        config.credit_reserve = 32;
      }
    } else if (size_name == "short") {
      config.size = Size::short_ci();
      options.second_cap[0] = 140;
      options.second_cap[1] = 128;
    } else throw std::runtime_error("unknown size " + size_name);
    for (auto& cache : config.cache) {
      cache.blocks = blocks;
      cache.ways = ways;
      cache.replacement = replacement;
      cache.row_factor = row_factor;
      cache.camera_factor = camera_factor;
      cache.xor_rows = hash == "xor";
      cache.stamp_group = stamp_group;
    }

    // scene from a register set or from the stand-in calibration
    RegisterSet set;
    std::string scene_name;
    if (!regs.empty()) {
      set = read_register_set(regs);
      scene_name = regs;
    } else {
      set = encode(make_scene(config.size, options));
      scene_name = "stand-in " + options.kind + " pitch " + format(options.pitch_degrees, 1) + " band " +
                   format(options.blend_band, 3);
      if (!write_regs.empty()) write_register_set(set, write_regs, "stand-in calibration, " + scene_name);
    }
    if (name.empty()) name = scene_name;

    // SECOND_CAP values above the full-size clamp act as the clamp
    const int clamp[2] = {800, 500};
    int second_cap[2];
    for (int view = 0; view < 2; ++view) {
      uint32_t address = view * svm::regs::SECOND_CAP_STRIDE + svm::regs::SECOND_CAP_ADDR;
      if (forced_cap[view] >= 0) set[address] = uint32_t(forced_cap[view]);
      int written = set.count(address) ? int(set[address] & 0xfff) : 0;
      second_cap[view] = written;
      if (cap_clamp == "on" && size_name == "full" && written > clamp[view]) {
        set[address] = uint32_t(clamp[view]);
        second_cap[view] = clamp[view];
      }
    }

    Scene scene = decode(set);
    std::unique_ptr<SampleSource> source;
    if (samples == "standin") source = std::make_unique<StandInProjection>(scene, config.size);
#ifdef SVM_TRACE_GEOMETRY
    else if (samples == "geometry") source = make_geometry_source(set, config.size);
#else
    else if (samples == "geometry") throw std::runtime_error("built without model/geometry, --samples geometry unavailable");
#endif
    else throw std::runtime_error("unknown samples " + samples);
    RunResult result = simulate(config, *source);
    Limits limits;
    if (judge == "auto") limits.judge_rates = size_name == "full";
    else if (judge == "all") limits.judge_rates = true;
    else if (judge == "functional") limits.judge_rates = false;
    else throw std::runtime_error("unknown judge " + judge);
    std::vector<Check> checks = evaluate(config, result, limits);
    bool pass = all_pass(checks);

    std::ostringstream report;
    report << "run " << name << "\n";
    report << "samples " << source->name() << "\n";
    report << "size " << size_name << "\n";
    report << "cache blocks " << blocks << " ways " << ways << " sets_per_quadrant "
           << blocks / 4 / ways << " replacement " << (replacement == Replacement::lru ? "lru" : "plru")
           << " hash " << hash << " row_factor " << row_factor << " camera_factor " << (camera_factor ? camera_factor : std::max(1, blocks / 16 / ways))
           << " queue_depth " << config.queue_depth << " stamp_group " << stamp_group << "\n";
    report << "second_cap view0 " << second_cap[0] << " view1 " << second_cap[1] << " clamp " << cap_clamp
           << " credit_rate " << format(config.credit_rate, 5) << " credit_depth " << format(config.credit_depth, 0)
           << " credit_reserve " << format(config.credit_reserve, 0) << "\n";
    report << "frame_cycles " << result.cycles << "\n";
    for (int v = 0; v < 2; ++v) {
      const ViewResult& view = result.view[v];
      report << "view " << v << " " << view.width << "x" << view.height << " samples " << view.samples
             << " second " << view.second_samples << " capped " << view.capped << " substituted "
             << view.substituted << " credit_capped " << view.credit_capped << "\n";
      report << "view " << v << " fetched_blocks " << view.fetched_blocks << " hits " << view.hits
             << " overfetch " << format(view.overfetch) << "\n";
      report << "view " << v << " footprint_max " << view.footprint_max << " at_line " << view.footprint_line
             << " queue_max " << view.queue_max << " stall_set " << view.stall_set << " stall_queue "
             << view.stall_queue << " stall_credit " << view.stall_credit << "\n";
      report << "view " << v << " active queue_max " << view.queue_max_active << " stall_set " << view.stall_set_active
             << " stall_queue " << view.stall_queue_active << " refill_latency mean " << format(view.latency_mean, 1)
             << " max " << view.latency_max << " max_active " << view.latency_max_active << "\n";
      report << "view " << v << " underrun_pixels " << view.underrun_pixels << " late_lines " << view.late_lines
             << " late_skipped " << view.late_skipped << " worst_slack " << view.worst_slack << " at_line "
             << view.worst_slack_line << "\n";
    }
    for (int c = 0; c < 2; ++c) {
      const ChannelResult& channel = result.channel[c];
      report << "channel " << char('a' + c) << " average " << format(channel.average) << " peak "
             << format(channel.peak) << " window " << channel.window << " from " << channel.peak_start
             << " refill_burst " << format(channel.refill_peak) << " window " << channel.burst_window << " from "
             << channel.refill_peak_start << "\n";
      report << "channel " << char('a' + c) << " served_peak " << format(channel.served_peak) << " from "
             << channel.served_peak_start << " served_peak_with_blanking " << format(channel.peak_any) << " from "
             << channel.peak_any_start << "\n";
      report << "channel " << char('a' + c) << " reads " << channel.stats.read_blocks << " writes "
             << channel.stats.write_blocks << " row_hits " << channel.stats.row_hits << " row_empty "
             << channel.stats.row_empty << " row_conflicts " << channel.stats.row_conflicts << " refreshes "
             << channel.stats.refreshes << " urgent_writes " << channel.stats.urgent_writes << "\n";
    }
    report << "writer stripes " << result.writer.stripes << " late " << result.writer.late << " worst_margin "
           << result.writer.worst_margin << "\n";
    for (const Check& check : checks)
      report << "check " << check.name << " " << (check.skipped ? "SKIP" : check.pass ? "PASS" : "FAIL") << " value "
             << format(check.value) << " limit " << format(check.limit) << " (" << check.detail << ")\n";
    report << "result " << (pass ? "PASS" : "FAIL") << "\n";

    std::cout << report.str();
    if (!report_path.empty()) {
      std::ofstream out(report_path);
      if (!out) throw std::runtime_error("cannot write " + report_path);
      out << report.str();
    }

    if (!csv_path.empty()) {
      bool fresh = !std::ifstream(csv_path).good();
      std::ofstream out(csv_path, std::ios::app);
      if (!out) throw std::runtime_error("cannot write " + csv_path);
      if (fresh)
        out << "name,ways,replacement,queue_depth,overfetch0,overfetch1,footprint0,footprint1,queue0,queue1,"
               "stall0,stall1,underrun0,underrun1,second0,capped0,a_average,a_peak,b_average,b_peak,"
               "a_row_hits,a_row_empty,a_row_conflicts,writer_late,writer_margin,a_refill_burst,b_refill_burst,"
               "credit_capped0,credit_capped1,result\n";
      out << name << "," << ways << "," << (replacement == Replacement::lru ? "lru" : "plru") << ","
          << config.queue_depth << "," << format(result.view[0].overfetch) << ","
          << format(result.view[1].overfetch) << "," << result.view[0].footprint_max << ","
          << result.view[1].footprint_max << "," << result.view[0].queue_max << "," << result.view[1].queue_max
          << "," << result.view[0].stall_set + result.view[0].stall_queue + result.view[0].stall_credit << ","
          << result.view[1].stall_set + result.view[1].stall_queue + result.view[1].stall_credit << "," << result.view[0].underrun_pixels << ","
          << result.view[1].underrun_pixels << "," << result.view[0].second_samples << ","
          << result.view[0].capped << "," << format(result.channel[0].average) << ","
          << format(result.channel[0].peak) << "," << format(result.channel[1].average) << ","
          << format(result.channel[1].peak) << "," << result.channel[0].stats.row_hits << ","
          << result.channel[0].stats.row_empty << "," << result.channel[0].stats.row_conflicts << ","
          << result.writer.late << "," << result.writer.worst_margin << "," << format(result.channel[0].refill_peak)
          << "," << format(result.channel[1].refill_peak) << "," << result.view[0].credit_capped << ","
          << result.view[1].credit_capped << "," << (pass ? "PASS" : "FAIL") << "\n";
    }

    if (!lines_path.empty()) {
      std::ofstream out(lines_path);
      if (!out) throw std::runtime_error("cannot write " + lines_path);
      out << "view,line,footprint,slack,refills\n";
      for (int v = 0; v < 2; ++v)
        for (int line = 0; line < result.view[v].height; ++line)
          out << v << "," << line << "," << result.view[v].footprint[line] << "," << result.view[v].line_slack[line]
              << "," << result.view[v].refills[line] << "\n";
    }
    return pass ? 0 : 1;
  } catch (const std::exception& error) {
    std::cerr << "svm_trace: " << error.what() << "\n";
    return 2;
  }
}
