// Lane testbench: streams objects in with random input stalls, takes frames out with random
// back-pressure, and compares every frame with the model's bytes.
#include "Vtb_lane_top.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iterator>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

namespace {

struct Object {
  std::string run;
  std::string name;
  std::vector<uint8_t> data;
  std::vector<uint8_t> expected;
  long abort_after = -1;
  int input_percent = 100;
  int output_percent = 100;
  bool repeat_tables = true;
  bool behind = false;  // the last block of the object before must still be ahead of the back end here
  unsigned blocks = 0;  // blocks of the model's frame
  uint64_t offered = 0;
  uint64_t last_taken = 0;
  uint64_t held = 0;  // cycles with a word waiting and not taken while this object went in
};

struct Block {
  std::string run;
  unsigned size, sequences;
  bool recoded, compressed;
  uint64_t cycles;
  uint64_t steps[4];  // recode, tables, encode, emission
  bool free_output;
};

bool read_file(const std::string& path, std::vector<uint8_t>& bytes) {
  std::ifstream file(path, std::ios::binary);
  if (!file) return false;
  bytes.assign(std::istreambuf_iterator<char>(file), std::istreambuf_iterator<char>());
  return true;
}

struct Plan {
  std::vector<Object> objects;
  bool random_initial = false;
  long reset_after = -1;  // a core reset this many cycles after the power-up reset
  long idle_after = 0;    // and this many idle cycles after it
};

bool load(const char* path, const std::string& only, Plan& plan) {
  std::vector<Object>& objects = plan.objects;
  std::ifstream file(path);
  if (!file) {
    std::fprintf(stderr, "tb_lane: cannot open %s\n", path);
    return false;
  }
  std::string line, run;
  bool skip = false;
  while (std::getline(file, line)) {
    std::istringstream fields(line);
    std::string kind;
    fields >> kind;
    if (kind == "run") {
      fields >> run;
      skip = !only.empty() && run != only;
    } else if (kind == "initial") {
      std::string value;
      fields >> value;
      if (!fields || value != "random" || !run.empty()) {
        std::fprintf(stderr, "tb_lane: bad line: %s\n", line.c_str());
        return false;
      }
      plan.random_initial = true;
    } else if (skip && (kind == "object" || kind == "reset")) {
      continue;
    } else if (kind == "reset") {
      // The testbench resets the lane only at power-up and here, so a core reset can only open the process.
      fields >> plan.reset_after >> plan.idle_after;
      if (!fields || run.empty() || !objects.empty() || plan.reset_after < 0 || plan.idle_after < 0) {
        std::fprintf(stderr, "tb_lane: bad line or not the first run: %s\n", line.c_str());
        return false;
      }
    } else if (kind == "object") {
      Object object;
      std::string data_path, expected_path, abort;
      int repeat_tables = -1, behind = -1;
      fields >> object.name >> data_path >> expected_path >> abort >> object.input_percent >> object.output_percent >>
          repeat_tables >> behind >> object.blocks;
      if (!fields || run.empty() || repeat_tables < 0 || repeat_tables > 1 || behind < 0 || behind > 1) {
        std::fprintf(stderr, "tb_lane: bad line: %s\n", line.c_str());
        return false;
      }
      object.run = run;
      object.repeat_tables = repeat_tables;
      object.behind = behind;
      object.abort_after = abort == "-" ? -1 : std::strtol(abort.c_str(), nullptr, 10);
      if (!read_file(data_path, object.data) || !read_file(expected_path, object.expected)) {
        std::fprintf(stderr, "tb_lane: cannot read %s or %s\n", data_path.c_str(), expected_path.c_str());
        return false;
      }
      if (object.data.empty() || object.expected.size() < 14) {
        std::fprintf(stderr, "tb_lane: empty object or frame for %s\n", object.name.c_str());
        return false;
      }
      objects.push_back(object);
    } else if (!kind.empty()) {
      std::fprintf(stderr, "tb_lane: unparsed line: %s\n", line.c_str());
      return false;
    }
  }
  if (objects.empty()) {
    std::fprintf(stderr, "tb_lane: no objects in %s%s%s\n", path, only.empty() ? "" : " for run ", only.c_str());
    return false;
  }
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  // positional arguments first, the simulator's plusargs after them
  std::vector<std::string> positional;
  for (int i = 1; i < argc; i++)
    if (argv[i][0] != '+') positional.push_back(argv[i]);
  if (positional.empty() || positional.size() > 3) {
    std::fprintf(stderr, "usage: tb_lane PLAN [SEED [RUN]] [+verilator+...]\n");
    return 2;
  }
  Plan plan;
  if (!load(positional[0].c_str(), positional.size() > 2 ? positional[2] : "", plan)) return 2;
  std::vector<Object>& objects = plan.objects;
  unsigned seed = positional.size() > 1 ? static_cast<unsigned>(std::strtoul(positional[1].c_str(), nullptr, 10)) : 1;
  std::mt19937 random(seed);
  auto chance = [&](int percent) { return static_cast<int>(random() % 100) < percent; };

  Verilated::commandArgs(argc, argv);
  Vtb_lane_top top;
  VerilatedContext& context = *top.contextp();
  uint64_t cycle = 0;
  uint64_t release = 0;   // cycle of the last reset release
  uint64_t started_at = 0;
  bool any_start = false;
  int errors_seen = 0;
  int failures = 0;

  // Simulation time runs at the 75 MHz core clock in picoseconds, so the RTL's messages carry real times.
  // With +verilator+error+limit raised, a failed RTL check does not stop the run, and every one is counted
  // here instead.
  auto tick = [&]() {
    context.time((cycle + 1) * 40000 / 3);
    top.clk = 1;
    top.eval();
    context.time((cycle + 1) * 40000 / 3 + 20000 / 3);
    top.clk = 0;
    top.eval();
    cycle++;
    if (context.errorCount() > errors_seen) {
      errors_seen = context.errorCount();
      std::printf("FAIL: RTL check failed at cycle %llu (", static_cast<unsigned long long>(cycle));
      if (top.reset)
        std::printf("in reset");
      else
        std::printf("%.2f us after the reset release", (cycle - release) / 75.0);
      if (any_start)
        std::printf(", %llu cycles after the last object start", static_cast<unsigned long long>(cycle - started_at));
      std::printf(")\n");
      failures++;
    }
  };

  top.clk = 0;
  top.reset = 1;
  top.object_valid = 0;
  top.object_abort = 0;
  top.repeat_tables = objects.front().repeat_tables;
  top.in_valid = 0;
  top.out_ready = 0;
  top.eval();

  // The power-up word is a testbench register without reset or initial value, so it is zero only when
  // the simulator kept its initial values at zero, or with a chance of one in 2**32.
  if (plan.random_initial) {
    std::printf("initial values: +verilator+rand+reset+%d, +verilator+seed+%d, power-up word %08x\n",
                context.randReset(), context.randSeed(), top.probe_power_up);
    if (context.randReset() != 2 || context.randSeed() == 0 || top.probe_power_up == 0) {
      std::printf("FAIL: the plan needs random initial values from a fixed seed\n");
      return 1;
    }
  }

  for (int i = 0; i < 4; i++) tick();
  top.reset = 0;
  release = cycle;

  // core reset with no traffic before it
  if (plan.reset_after >= 0) {
    for (long i = 0; i < plan.reset_after; i++) tick();
    top.reset = 1;
    for (int i = 0; i < 4; i++) tick();
    top.reset = 0;
    release = cycle;
    for (long i = 0; i < plan.idle_after; i++) tick();
    if (top.finder_fault || top.out_valid) {
      std::printf("FAIL: fault flag %d or output word %d while idle after the core reset\n", top.finder_fault,
                  top.out_valid);
      return 1;
    }
  }

  size_t feeding = 0;       // object being offered or fed
  bool started = false;     // its start was accepted
  size_t fed = 0;           // bytes of it taken
  bool abort_now = false;
  size_t frame = 0;         // next frame expected
  std::vector<uint8_t> received;
  bool received_abort = false;
  uint64_t idle = 0;
  uint64_t total_in = 0, total_out = 0;
  unsigned expect_good = 0, expect_aborted = 0;
  std::vector<Block> blocks;
  uint64_t block_begin = 0;
  uint64_t steps[4] = {0, 0, 0, 0};
  uint64_t forwards = 0;
  const uint64_t limit = 200000;
  size_t frames_begun = 0;     // frame headers the back end has begun
  unsigned frame_blocks = 0;   // blocks of its latest frame it has begun
  unsigned switches = 0;

  while (frame < objects.size()) {
    // inputs for this cycle
    top.object_abort = abort_now;
    abort_now = false;
    if (feeding < objects.size()) {
      Object& object = objects[feeding];
      if (!started) {
        if (!top.object_valid) object.offered = cycle;
        top.repeat_tables = object.repeat_tables;
        top.object_valid = 1;
        top.object_length = static_cast<uint32_t>(object.data.size());
        top.in_valid = 0;
      } else {
        top.object_valid = 0;
        if (!top.in_valid && chance(object.input_percent)) top.in_valid = 1;
        if (top.in_valid) top.in_byte = object.data[fed];
      }
    } else {
      top.object_valid = 0;
      top.in_valid = 0;
    }
    if (frame < objects.size()) top.out_ready = chance(objects[frame].output_percent);
    top.eval();

    // transfers at this edge
    bool progress = false;
    bool accepted = top.object_valid && top.object_ready;
    bool taken = top.in_valid && top.in_ready && !top.object_abort;
    bool emitted = top.out_valid && top.out_ready;
    if (top.out_valid && !top.out_ready && feeding < objects.size()) objects[feeding].held++;
    uint32_t out_data = top.out_data;
    unsigned out_bytes = top.out_bytes;
    bool out_last = top.out_last, out_abort = top.out_abort;
    forwards += top.probe_forward;
    if (top.probe_block_begin) {
      block_begin = cycle;
      for (uint64_t& step : steps) step = 0;
    }
    // sequencer states RECODE, TABLES, ENCODE and EMIT are 3, 4, 5 and 7
    if (top.probe_state >= 3 && top.probe_state <= 5) steps[top.probe_state - 3]++;
    if (top.probe_state == 7) steps[3]++;
    if (top.probe_frame_begin) {
      frames_begun++;
      frame_blocks = 0;
    }
    if (top.probe_block_begin) frame_blocks++;
    if (top.probe_block_end) {
      blocks.push_back({objects[frame].run, top.probe_block_size, top.probe_block_sequences,
                        static_cast<bool>(top.probe_recoded), static_cast<bool>(top.probe_compressed),
                        cycle - block_begin + 1, {steps[0], steps[1], steps[2], steps[3]},
                        objects[frame].output_percent == 100});
    }
    tick();

    if (top.object_abort && started) {
      feeding++;
      started = false;
      fed = 0;
      top.in_valid = 0;
      progress = true;
    }
    if (accepted) {
      started = true;
      fed = 0;
      progress = true;
      any_start = true;
      started_at = cycle;
      if (objects[feeding].abort_after == 0) abort_now = true;
      Object& object = objects[feeding];
      if (object.behind && feeding > 0) {
        const Object& before = objects[feeding - 1];
        unsigned ahead = frames_begun < feeding ? before.blocks
                         : frames_begun == feeding && frame_blocks < before.blocks ? before.blocks - frame_blocks : 0;
        if (ahead == 0) {
          std::printf("FAIL: %s/%s started after the back end had begun the last block of the object before\n",
                      object.run.c_str(), object.name.c_str());
          failures++;
        } else {
          std::printf("start %s/%s in mode %s with %u of %u blocks of %s in mode %s ahead of the back end\n",
                      object.run.c_str(), object.name.c_str(), object.repeat_tables ? "on" : "off", ahead,
                      before.blocks, before.name.c_str(), before.repeat_tables ? "on" : "off");
          if (before.repeat_tables != object.repeat_tables) switches++;
        }
      }
    }
    if (taken) {
      Object& object = objects[feeding];
      fed++;
      total_in++;
      top.in_valid = 0;
      progress = true;
      object.last_taken = cycle;
      // The mode bit moves on to the next object's setting once this object has begun, so a lane that
      // takes the bit anywhere but at the start codes some of this frame in the wrong mode.
      if (fed == 1 && feeding + 1 < objects.size()) top.repeat_tables = objects[feeding + 1].repeat_tables;
      if (object.abort_after >= 0 && fed == static_cast<size_t>(object.abort_after)) {
        abort_now = true;
      } else if (fed == object.data.size()) {
        feeding++;
        started = false;
        fed = 0;
      }
    }
    if (emitted) {
      progress = true;
      unsigned count = out_bytes;
      if (count > 4 || (count == 0 && !(out_last && out_abort))) {
        std::printf("FAIL: word with %u bytes in frame %zu\n", count, frame);
        return 1;
      }
      for (unsigned i = 0; i < count; i++) received.push_back(static_cast<uint8_t>(out_data >> (8 * i)));
      total_out += count;
      if (out_last) {
        received_abort = out_abort;
        Object& object = objects[frame];
        if (object.abort_after >= 0) {
          expect_aborted++;
          bool header = received.size() >= 10 && std::equal(received.begin(), received.begin() + 10,
                                                             object.expected.begin());
          if (!received_abort || !header) {
            std::printf("FAIL: %s/%s aborted after %ld bytes: frame of %zu bytes, abort flag %d, header %s\n",
                        object.run.c_str(), object.name.c_str(), object.abort_after, received.size(),
                        received_abort, header ? "good" : "wrong");
            failures++;
          }
        } else {
          expect_good++;
          if (received_abort || received != object.expected) {
            size_t first = 0;
            while (first < received.size() && first < object.expected.size() &&
                   received[first] == object.expected[first])
              first++;
            std::printf("FAIL: %s/%s frame of %zu bytes against %zu expected, first difference at byte %zu, "
                        "abort flag %d\n", object.run.c_str(), object.name.c_str(), received.size(),
                        object.expected.size(), first, received_abort);
            failures++;
            if (std::getenv("TB_LANE_DUMP")) {
              size_t from = first > 16 ? first - 16 : 0;
              std::printf("  received from byte %zu:", from);
              for (size_t i = from; i < received.size() && i < from + 48; i++) std::printf(" %02x", received[i]);
              std::printf("\n  expected from byte %zu:", from);
              for (size_t i = from; i < object.expected.size() && i < from + 48; i++)
                std::printf(" %02x", object.expected[i]);
              std::printf("\n");
            }
          }
        }
        received.clear();
        frame++;
      }
    }

    if (top.finder_fault) {
      std::printf("FAIL: match finder fault flag at cycle %llu\n", static_cast<unsigned long long>(cycle));
      return 1;
    }
    idle = progress ? 0 : idle + 1;
    if (idle > limit) {
      std::printf("FAIL: no progress for %llu cycles at cycle %llu, feeding object %zu, waiting for frame %zu\n",
                  static_cast<unsigned long long>(limit), static_cast<unsigned long long>(cycle), feeding, frame);
      return 1;
    }
  }
  for (int i = 0; i < 20; i++) tick();

  // counters
  if (top.frames_good != expect_good || top.frames_aborted != expect_aborted || top.input_bytes != total_in ||
      top.output_bytes != total_out) {
    std::printf("FAIL: counters good %u/%u aborted %u/%u input %u/%llu output %u/%llu\n", top.frames_good,
                expect_good, top.frames_aborted, expect_aborted, top.input_bytes,
                static_cast<unsigned long long>(total_in), top.output_bytes,
                static_cast<unsigned long long>(total_out));
    failures++;
  }
  if (top.out_valid) {
    std::printf("FAIL: output word after the last frame\n");
    failures++;
  }

  // input rate of whole objects offered without input stalls, from the offer of each start, with the
  // cycles in which an output word waited while the object went in
  std::map<std::string, std::pair<uint64_t, uint64_t>> run_rate;
  for (const Object& object : objects) {
    if (object.abort_after >= 0) continue;
    uint64_t cycles = object.last_taken - object.offered + 1;
    if (object.input_percent == 100) {
      std::printf("rate %-12s %-16s %8zu bytes %8llu cycles %.3f bytes/cycle, output held %llu cycles\n",
                  object.run.c_str(), object.name.c_str(), object.data.size(),
                  static_cast<unsigned long long>(cycles), static_cast<double>(object.data.size()) / cycles,
                  static_cast<unsigned long long>(object.held));
    }
  }

  // back-end cycles per block, on frames without output back-pressure
  struct Summary {
    unsigned count = 0;
    uint64_t most = 0, total = 0;
    unsigned size = 0, sequences = 0;
    uint64_t steps[4] = {0, 0, 0, 0};
  uint64_t forwards = 0;
  };
  std::map<std::string, Summary> summary;
  for (const Block& block : blocks) {
    if (!block.free_output) continue;
    std::string kind = block.sequences == 0 ? "raw at once" :
                       block.sequences == 1024 && block.size == 4096 ? "hard" :
                       block.sequences == 1024 ? "other 1024 sequences" : "other";
    if (block.recoded) kind += ", recoded";
    Summary& entry = summary[kind];
    entry.count++;
    entry.total += block.cycles;
    for (int i = 0; i < 4; i++) entry.steps[i] += block.steps[i];
    if (block.cycles > entry.most) {
      entry.most = block.cycles;
      entry.size = block.size;
      entry.sequences = block.sequences;
    }
  }
  for (const auto& [kind, entry] : summary) {
    std::printf("back end %-22s %4u blocks, mean %5llu cycles (recode %llu, tables %llu, encode %llu, "
                "emit %llu), most %5llu (%u bytes, %u sequences)\n",
                kind.c_str(), entry.count, static_cast<unsigned long long>(entry.total / entry.count),
                static_cast<unsigned long long>(entry.steps[0] / entry.count),
                static_cast<unsigned long long>(entry.steps[1] / entry.count),
                static_cast<unsigned long long>(entry.steps[2] / entry.count),
                static_cast<unsigned long long>(entry.steps[3] / entry.count),
                static_cast<unsigned long long>(entry.most), entry.size, entry.sequences);
  }

  std::printf("match finder stalls: output %u, input %u, gate %u, port conflicts %u\n", top.stall_output_cycles,
              top.stall_input_cycles, top.gate_wait_cycles, top.port_conflicts);
  std::printf("histogram counts on the entry's slot written the cycle before: %llu\n",
              static_cast<unsigned long long>(forwards));

  // every object marked behind must have met its condition, and the set must change the mode there
  unsigned behind = 0, wanted_switches = 0;
  for (size_t i = 0; i < objects.size(); i++) {
    if (!objects[i].behind) continue;
    behind++;
    if (i > 0 && objects[i - 1].repeat_tables != objects[i].repeat_tables) wanted_switches++;
  }
  if (switches != wanted_switches) {
    std::printf("FAIL: %u of %u mode changes came while blocks of the object before were ahead of the back end\n",
                switches, wanted_switches);
    failures++;
  } else if (behind) {
    std::printf("mode changed at %u of %u starts behind blocks still ahead of the back end\n", switches, behind);
  }
  if (failures) {
    std::printf("FAIL: %d failed checks in %zu frames, %llu cycles\n", failures, objects.size(),
                static_cast<unsigned long long>(cycle));
    return 1;
  }
  std::printf("PASS: %zu frames (%u aborted), %llu bytes in, %llu bytes out, %llu cycles, seed %u\n",
              objects.size(), expect_aborted, static_cast<unsigned long long>(total_in),
              static_cast<unsigned long long>(total_out), static_cast<unsigned long long>(cycle), seed);
  return 0;
}
