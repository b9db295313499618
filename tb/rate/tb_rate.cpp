// Rate testbench: a behavioural host at the core-side packet ports keeps all three lanes busy
// with whole objects, measures each lane's input rate and checks every frame against the model.
#include "Vtb_rate_top.h"
#include "verilated.h"

#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <iterator>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

namespace {

constexpr int LANES = 3;
constexpr int TX_GRANT = 8;
constexpr size_t RX_FIFO_WORDS = 1024;
constexpr size_t TX_FIFO_WORDS = 512;
constexpr int STATES = 16;

// back-end sequencer states, as numbered in backend_sequencer
enum : int {
  STATE_IDLE = 0, STATE_HEADER = 1, STATE_BLOCK = 2, STATE_RECODE = 3, STATE_TABLES = 4, STATE_ENCODE = 5,
  STATE_DECIDE = 6, STATE_EMIT = 7, STATE_SIZE = 11,
};

enum : uint32_t {
  TYPE_OPEN = 0x1, TYPE_DATA = 0x2, TYPE_END = 0x3, TYPE_TXCREDIT = 0x4,
  TYPE_RXCREDIT = 0x5, TYPE_STATUS = 0x6,
};

uint32_t header(uint32_t type, uint32_t sequence, uint32_t tag, uint32_t lane, bool flag, uint32_t length) {
  return type << 28 | (sequence & 0xFF) << 20 | (tag & 0xFF) << 12 | (lane & 3) << 10 | uint32_t(flag) << 8 |
         (length & 0xFF);
}

struct Counters {
  uint64_t stall_input = 0, stall_output = 0, gate_wait = 0, conflicts = 0;
};

struct Object {
  std::string name;
  std::vector<uint8_t> data;
  std::vector<uint8_t> expected;
  int lane = 0, index = 0;

  // host side
  int tag = -1;
  size_t sent = 0;
  long last_packet = -1;       // lane packet number of the object's last DATA
  uint64_t opened = 0, slot_freed = 0;

  // card side
  uint64_t started = 0;
  uint64_t first = 0, last = 0;
  size_t taken = 0;
  uint64_t no_byte = 0, refused = 0;
  Counters at_first, at_last;
  std::vector<uint8_t> frame;
  bool ended = false, aborted = false, matched = false;
  uint64_t end_cycle = 0;
};

// One block through the back end, from the ring's close to the end of its emission
struct Block {
  int lane = 0, object = 0, index = 0;
  unsigned sequences = 0, bytes = 0;
  uint64_t begun = 0, emitted = 0;
  bool done = false;
  uint64_t cycles[16] = {};
};

// link words as slots of a fixed rate, numerator over denominator words per core cycle
struct Slots {
  int numerator = 5, denominator = 3, budget = 0;
  int take() {
    budget += numerator;
    int count = budget / denominator;
    budget %= denominator;
    return count;
  }
};

struct Options {
  std::string plan;
  double min_rate = 0.889;
  int reply_delay = 0;
  int cdc_delay = 4;
  bool repeat_tables = true;
  uint64_t limit = 0;
  Slots link;
};

bool read_file(const std::string& path, std::vector<uint8_t>& bytes) {
  std::ifstream file(path, std::ios::binary);
  if (!file) return false;
  bytes.assign(std::istreambuf_iterator<char>(file), std::istreambuf_iterator<char>());
  return true;
}

class Bench {
 public:
  explicit Bench(const Options& options) : options_(options), top_(new Vtb_rate_top) {}
  ~Bench() { top_->final(); }

  bool load() {
    std::ifstream file(options_.plan);
    if (!file) return fatal("cannot open plan " + options_.plan);
    std::string line;
    while (std::getline(file, line)) {
      std::istringstream fields(line);
      std::string key;
      if (!(fields >> key) || key[0] == '#') continue;
      if (key == "start") {
        int lane = -1;
        long offset = -1;
        if (!(fields >> lane >> offset) || lane < 1 || lane >= LANES || offset < 0)
          return fatal("unparsed plan line: " + line);
        start_offset_[lane] = uint64_t(offset);
        continue;
      }
      if (key != "object") return fatal("unparsed plan line: " + line);
      auto object = std::make_unique<Object>();
      std::string data_path, frame_path;
      if (!(fields >> object->lane >> object->name >> data_path >> frame_path) || object->lane < 0 ||
          object->lane >= LANES)
        return fatal("unparsed plan line: " + line);
      if (!read_file(data_path, object->data) || !read_file(frame_path, object->expected))
        return fatal("cannot read " + data_path + " or " + frame_path);
      if (object->data.size() < 4096 || object->data.size() > 1048576)
        return fatal("object size out of range: " + line);
      object->index = int(queue_[object->lane].size());
      queue_[object->lane].push_back(object.get());
      objects_.push_back(std::move(object));
    }
    for (int lane = 0; lane < LANES; lane++) {
      if (queue_[lane].empty()) return fatal("no objects for lane " + std::to_string(lane));
    }
    return true;
  }

  int run() {
    uint64_t total = 0;
    for (auto& object : objects_) total += object->data.size();
    uint64_t limit = options_.limit ? options_.limit : 20000 + 3 * total / LANES + 40000;
    auto wall = std::chrono::steady_clock::now();

    top_->clk = 0;
    top_->reset = 1;
    top_->lane_enable = 7;
    top_->repeat_tables = options_.repeat_tables;
    top_->link_epoch = 0;
    top_->link_cause = 0;
    top_->link_loss = 0;
    top_->rx_trained = 0;
    for (int i = 0; i < 8; i++) edge();
    top_->reset = 0;

    while (!finished() && errors_ == 0) {
      if (cycle_ >= limit) {
        fail("time-out after " + std::to_string(cycle_) + " cycles");
        break;
      }
      step();
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    report(seconds);
    return errors_ ? 1 : 0;
  }

  bool fatal(const std::string& text) {
    std::printf("ERROR %s\n", text.c_str());
    return false;
  }

 private:
  Options options_;
  std::unique_ptr<Vtb_rate_top> top_;
  std::vector<std::unique_ptr<Object>> objects_;
  std::vector<Object*> queue_[LANES];
  uint64_t cycle_ = 0;
  int errors_ = 0;

  // host state
  bool trained_ = false, granted_ = false, status_seen_ = false;
  uint32_t status_epoch_ = 0;
  int rx_grants_ = 0;
  uint32_t sequence_ = 0;
  int next_tag_ = 0;
  std::map<int, Object*> open_tags_;
  int rx_credit_[LANES] = {};
  long packets_sent_[LANES] = {}, credits_back_[LANES] = {};
  size_t next_open_[LANES] = {};
  std::deque<Object*> held_[LANES];
  int turn_ = 0;
  int tx_returns_due_ = 0;
  uint64_t start_offset_[LANES] = {};
  std::deque<std::pair<uint64_t, std::vector<uint32_t>>> replies_;

  // link to the card: packet on the wire, then the receive FIFO into the core
  std::vector<uint32_t> wire_;
  size_t wire_at_ = 0;
  bool crc_pending_ = false;
  std::deque<std::pair<uint64_t, uint64_t>> rx_fifo_;

  // link to the host: transmit FIFO out of the core, then the wire
  std::deque<uint64_t> tx_fifo_;
  Slots tx_slots_;
  bool crc_slot_due_ = false;
  std::vector<uint32_t> incoming_;

  // card-side observation
  size_t taken_object_[LANES] = {};
  int started_object_[LANES] = {};
  uint64_t lane_first_[LANES] = {}, lane_last_[LANES] = {}, lane_bytes_[LANES] = {};
  uint64_t lane_no_byte_[LANES] = {}, lane_refused_[LANES] = {}, lane_out_held_[LANES] = {};
  uint64_t lane_state_[LANES][STATES] = {};
  bool lane_active_[LANES] = {};
  bool protocol_loss_seen_ = false;

  // back end per block
  std::vector<uint64_t> closes_[LANES];
  std::vector<Block> blocks_;
  int open_block_[LANES] = {-1, -1, -1};
  int previous_state_[LANES] = {};
  int frames_begun_[LANES] = {}, blocks_in_frame_[LANES] = {};

  void fail(const std::string& text) {
    if (errors_ < 20) std::printf("FAIL %s\n", text.c_str());
    errors_++;
  }

  void edge() {
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
  }

  Counters counters(int lane) const {
    Counters value;
    value.stall_input = top_->stall_input_cycles[lane];
    value.stall_output = top_->stall_output_cycles[lane];
    value.gate_wait = top_->gate_wait_cycles[lane];
    value.conflicts = top_->port_conflicts[lane];
    return value;
  }

  bool finished() const {
    for (auto& object : objects_) {
      if (!object->ended) return false;
    }
    return true;
  }

  // host packets

  std::vector<uint32_t> packet_open(Object* object) {
    uint32_t length = uint32_t(object->data.size());
    return {header(TYPE_OPEN, sequence_++, object->tag, object->lane, false, 1),
            status_epoch_ << 24 | (length & 0x1FFFFF)};
  }

  std::vector<uint32_t> packet_data(Object* object) {
    size_t bytes = std::min<size_t>(64, object->data.size() - object->sent);
    uint32_t words = uint32_t((bytes + 3) / 4);
    std::vector<uint32_t> packet{header(TYPE_DATA, sequence_++, object->tag, object->lane, false, words)};
    for (uint32_t word = 0; word < words; word++) {
      uint32_t value = 0;
      for (int k = 0; k < 4; k++) {
        size_t at = object->sent + 4 * word + k;
        if (at < object->sent + bytes) value |= uint32_t(object->data[at]) << (8 * k);
      }
      packet.push_back(value);
    }
    object->sent += bytes;
    packets_sent_[object->lane]++;
    rx_credit_[object->lane]--;
    if (object->sent == object->data.size()) object->last_packet = packets_sent_[object->lane];
    return packet;
  }

  int new_tag() {
    for (int i = 0; i < 256; i++) {
      int tag = (next_tag_ + i) & 0xFF;
      if (!open_tags_.count(tag)) {
        next_tag_ = tag + 1;
        return tag;
      }
    }
    return -1;
  }

  // The next packet for the wire: the full grant, credit returns, OPENs, then DATA round robin.
  bool choose(std::vector<uint32_t>& packet) {
    if (!trained_) return false;
    if (!granted_) {
      granted_ = true;
      packet = {header(TYPE_TXCREDIT, sequence_++, 0, 0, true, TX_GRANT)};
      return true;
    }
    if (tx_returns_due_ > 0) {
      packet = {header(TYPE_TXCREDIT, sequence_++, 0, 0, false, uint32_t(tx_returns_due_))};
      tx_returns_due_ = 0;
      return true;
    }
    if (!status_seen_) return false;
    for (int lane = 0; lane < LANES; lane++) {
      // a staggered lane opens its first object only after lane 0's first byte plus its offset
      if (next_open_[lane] == 0 && start_offset_[lane] &&
          !(lane_active_[0] && cycle_ >= lane_first_[0] + start_offset_[lane]))
        continue;
      if (held_[lane].size() < 2 && next_open_[lane] < queue_[lane].size()) {
        Object* object = queue_[lane][next_open_[lane]++];
        object->tag = new_tag();
        if (object->tag < 0) {
          fail("no free tag");
          return false;
        }
        open_tags_[object->tag] = object;
        object->opened = cycle_;
        held_[lane].push_back(object);
        packet = packet_open(object);
        return true;
      }
    }
    for (int i = 0; i < LANES; i++) {
      int lane = (turn_ + i) % LANES;
      if (rx_credit_[lane] <= 0) continue;
      for (Object* object : held_[lane]) {
        if (object->sent < object->data.size()) {
          packet = packet_data(object);
          turn_ = (lane + 1) % LANES;
          return true;
        }
      }
    }
    return false;
  }

  void drive_wire() {
    for (int slot = options_.link.take(); slot > 0; slot--) {
      // the CRC word takes a slot on the wire and stays in the receiver
      if (crc_pending_) {
        crc_pending_ = false;
        continue;
      }
      if (wire_at_ == wire_.size()) {
        wire_.clear();
        wire_at_ = 0;
        if (!choose(wire_)) continue;
      }
      bool last = wire_at_ + 1 == wire_.size();
      if (rx_fifo_.size() >= RX_FIFO_WORDS) fail("receive FIFO overrun");
      rx_fifo_.push_back({cycle_ + options_.cdc_delay, uint64_t(last) << 32 | wire_[wire_at_]});
      wire_at_++;
      crc_pending_ = last;
    }
  }

  // card packets

  void take_packet(const std::vector<uint32_t>& packet) {
    uint32_t word = packet[0];
    uint32_t type = word >> 28, tag = (word >> 12) & 0xFF, lane = (word >> 10) & 3, count = word & 0xFF;
    bool flag = (word >> 8) & 1;
    size_t payload = packet.size() - 1;
    char where[64];
    std::snprintf(where, sizeof where, "cycle %llu", (unsigned long long)cycle_);

    switch (type) {
      case TYPE_STATUS: {
        if (payload != 1) return fail(std::string("STATUS length at ") + where);
        uint32_t value = packet[1];
        if ((value >> 24) != 0 || (value & 7) != 7 || !((value >> 3) & 1))
          return fail(std::string("STATUS payload ") + std::to_string(value) + " at " + where);
        if (status_seen_) return fail(std::string("second STATUS at ") + where);
        status_seen_ = true;
        status_epoch_ = value >> 24;
        return;
      }
      case TYPE_RXCREDIT:
        if (payload != 0 || lane > 2) return fail(std::string("RXCREDIT format at ") + where);
        replies_.push_back({cycle_ + options_.reply_delay, packet});
        return;
      case TYPE_DATA: {
        auto found = open_tags_.find(int(tag));
        if (found == open_tags_.end() || found->second->lane != int(lane) || payload != count || payload == 0 ||
            payload > 64)
          return fail(std::string("DATA for tag ") + std::to_string(tag) + " not expected at " + where);
        Object* object = found->second;
        for (size_t i = 1; i < packet.size(); i++) {
          for (int k = 0; k < 4; k++) object->frame.push_back(uint8_t(packet[i] >> (8 * k)));
        }
        replies_.push_back({cycle_ + options_.reply_delay, packet});
        return;
      }
      case TYPE_END: {
        auto found = open_tags_.find(int(tag));
        if (found == open_tags_.end() || payload != 1)
          return fail(std::string("END for tag ") + std::to_string(tag) + " not expected at " + where);
        Object* object = found->second;
        uint32_t value = packet[1];
        object->ended = true;
        object->end_cycle = cycle_;
        open_tags_.erase(found);
        if (flag) {
          object->aborted = true;
          return fail("END abort, reason " + std::to_string(value >> 28) + ", lane " + std::to_string(lane) +
                      " object " + std::to_string(object->index) + " at " + where);
        }
        size_t length = value & 0x1FFFFF;
        if (length > object->frame.size() || object->frame.size() - length > 3)
          return fail("frame length " + std::to_string(length) + " against " + std::to_string(object->frame.size()) +
                      " bytes received, lane " + std::to_string(lane) + " object " + std::to_string(object->index));
        object->frame.resize(length);
        check_frame(object);
        return;
      }
      default:
        return fail(std::string("unexpected packet type ") + std::to_string(type) + " at " + where);
    }
  }

  void check_frame(Object* object) {
    const auto& got = object->frame;
    const auto& want = object->expected;
    size_t common = std::min(got.size(), want.size());
    for (size_t i = 0; i < common; i++) {
      if (got[i] != want[i]) {
        char text[200];
        std::snprintf(text, sizeof text, "frame byte %zu of lane %d object %d (%s): 0x%02x, model 0x%02x", i,
                      object->lane, object->index, object->name.c_str(), got[i], want[i]);
        return fail(text);
      }
    }
    if (got.size() != want.size()) {
      char text[200];
      std::snprintf(text, sizeof text, "frame byte %zu of lane %d object %d (%s): length %zu, model %zu", common,
                    object->lane, object->index, object->name.c_str(), got.size(), want.size());
      return fail(text);
    }
    object->matched = true;
  }

  // Replies wait out the host's answer time, then act on its state.
  void apply_replies() {
    while (!replies_.empty() && replies_.front().first <= cycle_) {
      const auto& packet = replies_.front().second;
      uint32_t word = packet[0];
      uint32_t type = word >> 28, lane = (word >> 10) & 3, count = word & 0xFF;
      bool flag = (word >> 8) & 1;
      if (type == TYPE_DATA) {
        tx_returns_due_++;
      } else if (flag) {
        if (rx_grants_ >= LANES || int(lane) != rx_grants_) fail("RXCREDIT full grant out of order");
        rx_grants_++;
        rx_credit_[lane] = int(count);
      } else {
        rx_credit_[lane] += int(count);
        credits_back_[lane] += long(count);
        if (rx_credit_[lane] > 10) fail("receive credits above the full grant on lane " + std::to_string(lane));
        while (!held_[lane].empty() && held_[lane].front()->last_packet > 0 &&
               credits_back_[lane] >= held_[lane].front()->last_packet) {
          held_[lane].front()->slot_freed = cycle_;
          held_[lane].pop_front();
        }
      }
      replies_.pop_front();
    }
  }

  void drain_tx() {
    for (int slot = tx_slots_.take(); slot > 0; slot--) {
      if (crc_slot_due_) {
        crc_slot_due_ = false;
        take_packet(incoming_);
        incoming_.clear();
        continue;
      }
      if (tx_fifo_.empty()) return;
      uint64_t word = tx_fifo_.front();
      tx_fifo_.pop_front();
      incoming_.push_back(uint32_t(word));
      if (word >> 32) crc_slot_due_ = true;
    }
  }

  // card-side measurement, sampled before the edge

  void observe_blocks(int lane, int state) {
    if (top_->block_closed >> lane & 1) closes_[lane].push_back(cycle_);
    int previous = previous_state_[lane];
    previous_state_[lane] = state;
    if (state == STATE_HEADER && previous != STATE_HEADER) {
      frames_begun_[lane]++;
      blocks_in_frame_[lane] = 0;
    }
    if (state == STATE_BLOCK && previous != STATE_BLOCK) {
      Block block;
      block.lane = lane;
      block.object = frames_begun_[lane] - 1;
      block.index = blocks_in_frame_[lane]++;
      block.sequences = unsigned(top_->head_sequences >> (11 * lane) & 0x7FF);
      block.bytes = unsigned(top_->head_size >> (14 * lane) & 0x3FFF);
      block.begun = cycle_;
      open_block_[lane] = int(blocks_.size());
      blocks_.push_back(block);
    }
    if (open_block_[lane] < 0) return;
    Block& block = blocks_[size_t(open_block_[lane])];
    if (previous == STATE_EMIT && state != STATE_EMIT) {
      block.emitted = cycle_;
      block.done = true;
      open_block_[lane] = -1;
      return;
    }
    block.cycles[state]++;
  }

  void observe() {
    uint8_t started = top_->lane_started, offered = top_->lane_offered, taken = top_->lane_taken;
    uint8_t out_offered = top_->lane_out_offered, out_taken = top_->lane_out_taken;
    for (int lane = 0; lane < LANES; lane++) {
      int state = int(top_->backend_state >> (4 * lane) & 0xF);
      lane_state_[lane][state]++;
      observe_blocks(lane, state);
      if ((out_offered >> lane & 1) && !(out_taken >> lane & 1)) lane_out_held_[lane]++;
      if (started >> lane & 1) {
        if (started_object_[lane] >= int(queue_[lane].size())) {
          fail("lane " + std::to_string(lane) + " started an object it was not sent");
        } else {
          queue_[lane][started_object_[lane]++]->started = cycle_;
        }
      }
      if (taken_object_[lane] >= queue_[lane].size()) {
        if (taken >> lane & 1) fail("lane " + std::to_string(lane) + " took a byte beyond its objects");
        continue;
      }
      Object* object = queue_[lane][taken_object_[lane]];
      bool take = taken >> lane & 1;
      if (object->taken > 0 || take) {
        if (take) {
          if (object->taken == 0) {
            object->first = cycle_;
            object->at_first = counters(lane);
            if (!lane_active_[lane]) lane_first_[lane] = cycle_;
            lane_active_[lane] = true;
          }
          object->taken++;
          lane_bytes_[lane]++;
          if (object->taken == object->data.size()) {
            object->last = cycle_;
            object->at_last = counters(lane);
            lane_last_[lane] = cycle_;
            taken_object_[lane]++;
          }
        } else if (offered >> lane & 1) {
          object->refused++;
        } else {
          object->no_byte++;
        }
      }
      if (lane_active_[lane] && !take && taken_object_[lane] < queue_[lane].size()) {
        if (offered >> lane & 1) lane_refused_[lane]++;
        else lane_no_byte_[lane]++;
      }
    }
    if (top_->protocol_loss && !protocol_loss_seen_) {
      protocol_loss_seen_ = true;
      fail("protocol loss, cause " + std::to_string(top_->protocol_cause) + " at cycle " + std::to_string(cycle_));
    }
  }

  void step() {
    if (cycle_ == 16) top_->rx_trained = 1;
    if (cycle_ >= 24) trained_ = true;

    apply_replies();
    drive_wire();

    top_->rx_valid = !rx_fifo_.empty() && rx_fifo_.front().first <= cycle_;
    top_->rx_data = rx_fifo_.empty() ? 0 : rx_fifo_.front().second;
    top_->tx_ready = tx_fifo_.size() < TX_FIFO_WORDS;
    top_->eval();

    bool rx_fire = top_->rx_valid && top_->rx_ready;
    bool tx_fire = top_->tx_valid && top_->tx_ready;
    uint64_t tx_word = top_->tx_data;
    observe();

    edge();
    cycle_++;

    if (rx_fire) rx_fifo_.pop_front();
    if (tx_fire) tx_fifo_.push_back(tx_word);
    drain_tx();
  }

  // results

  // The ring closes a lane's blocks in the order its back end takes them, so the n-th block begun on a
  // lane is its n-th close. Fill is the time since the lane's previous close, next_fill the time to its
  // next one, and backend the recode, table and encode cycles, which must fit in the next fill.
  void report_blocks() {
    size_t begun[LANES] = {};
    for (auto& block : blocks_) {
      size_t number = begun[block.lane]++;
      const auto& closes = closes_[block.lane];
      std::string where = "lane " + std::to_string(block.lane) + " block " + std::to_string(number);
      if (number >= closes.size()) {
        fail(where + " was begun but never closed");
        continue;
      }
      if (!block.done) {
        fail(where + " never left emission");
        continue;
      }
      uint64_t closed = closes[number];
      uint64_t fill = number ? closed - closes[number - 1] : 0;
      uint64_t next_fill = number + 1 < closes.size() ? closes[number + 1] - closed : 0;
      uint64_t backend = block.cycles[STATE_RECODE] + block.cycles[STATE_TABLES] + block.cycles[STATE_ENCODE];
      std::printf("block lane=%d object=%d index=%d sequences=%u bytes=%u closed=%llu fill=%llu next_fill=%llu "
                  "begun=%llu wait=%lld recode=%llu tables=%llu encode=%llu emit=%llu backend=%llu "
                  "through_emit=%llu\n",
                  block.lane, block.object, block.index, block.sequences, block.bytes, (unsigned long long)closed,
                  (unsigned long long)fill, (unsigned long long)next_fill, (unsigned long long)block.begun,
                  (long long)block.begun - (long long)closed, (unsigned long long)block.cycles[STATE_RECODE],
                  (unsigned long long)block.cycles[STATE_TABLES], (unsigned long long)block.cycles[STATE_ENCODE],
                  (unsigned long long)block.cycles[STATE_EMIT], (unsigned long long)backend,
                  (unsigned long long)(block.emitted - block.begun));
    }
    for (int lane = 0; lane < LANES; lane++) {
      if (begun[lane] != closes_[lane].size())
        fail("lane " + std::to_string(lane) + " closed " + std::to_string(closes_[lane].size()) + " blocks and began " +
             std::to_string(begun[lane]));
    }
  }

  static double rate(uint64_t bytes, uint64_t first, uint64_t last) {
    return last >= first ? double(bytes) / double(last - first + 1) : 0.0;
  }

  void report(double seconds) {
    const char* names[STATES] = {"idle", "header", "block", "recode", "tables", "encode", "decide", "emit",
                                 "checksum", "checksum_wait", "abort_wait", "size", "s12", "s13", "s14", "s15"};
    double lowest = 1e9;
    for (auto& object : objects_) {
      Object& o = *object;
      uint64_t cycles = o.last >= o.first && o.taken == o.data.size() ? o.last - o.first + 1 : 0;
      const Object* before = o.index > 0 ? queue_[o.lane][o.index - 1] : nullptr;
      uint64_t gap = before && cycles && before->last < o.first ? o.first - before->last - 1 : 0;
      double value = cycles ? double(o.data.size()) / double(cycles) : 0.0;
      std::printf("object lane=%d index=%d name=%s bytes=%zu tag=%d opened=%llu started=%llu first=%llu last=%llu "
                  "cycles=%llu gap=%llu rate=%.4f no_byte=%llu refused=%llu stall_input=%llu stall_output=%llu "
                  "gate_wait=%llu port_conflicts=%llu frame=%zu end=%llu match=%d\n",
                  o.lane, o.index, o.name.c_str(), o.data.size(), o.tag, (unsigned long long)o.opened,
                  (unsigned long long)o.started, (unsigned long long)o.first, (unsigned long long)o.last,
                  (unsigned long long)cycles, (unsigned long long)gap, value, (unsigned long long)o.no_byte, (unsigned long long)o.refused,
                  (unsigned long long)(o.at_last.stall_input - o.at_first.stall_input),
                  (unsigned long long)(o.at_last.stall_output - o.at_first.stall_output),
                  (unsigned long long)(o.at_last.gate_wait - o.at_first.gate_wait),
                  (unsigned long long)(o.at_last.conflicts - o.at_first.conflicts), o.frame.size(),
                  (unsigned long long)o.end_cycle, int(o.matched));
      if (!cycles) {
        fail("lane " + std::to_string(o.lane) + " object " + std::to_string(o.index) + " was not taken in full");
        continue;
      }
      lowest = std::min(lowest, value);
      if (value < options_.min_rate) {
        char text[160];
        std::snprintf(text, sizeof text, "rate of lane %d object %d (%s): %.4f below %.4f bytes per cycle", o.lane,
                      o.index, o.name.c_str(), value, options_.min_rate);
        fail(text);
      }
    }
    for (int lane = 0; lane < LANES; lane++) {
      // counters over the lane's window, from its first byte taken to its last
      Counters from = queue_[lane].front()->at_first, to = queue_[lane].back()->at_last, end = counters(lane);
      if (queue_[lane].back()->taken != queue_[lane].back()->data.size()) to = from;
      double value = rate(lane_bytes_[lane], lane_first_[lane], lane_last_[lane]);
      std::printf("lane %d objects=%zu bytes=%llu first=%llu last=%llu rate=%.4f no_byte=%llu refused=%llu "
                  "stall_input=%llu stall_output=%llu gate_wait=%llu port_conflicts=%llu gate_wait_total=%llu "
                  "out_held=%llu frames_good=%u frames_aborted=%u finder_fault=%d\n",
                  lane, queue_[lane].size(), (unsigned long long)lane_bytes_[lane],
                  (unsigned long long)lane_first_[lane], (unsigned long long)lane_last_[lane], value,
                  (unsigned long long)lane_no_byte_[lane], (unsigned long long)lane_refused_[lane],
                  (unsigned long long)(to.stall_input - from.stall_input),
                  (unsigned long long)(to.stall_output - from.stall_output),
                  (unsigned long long)(to.gate_wait - from.gate_wait),
                  (unsigned long long)(to.conflicts - from.conflicts), (unsigned long long)end.gate_wait,
                  (unsigned long long)lane_out_held_[lane], top_->frames_good[lane], top_->frames_aborted[lane],
                  int(top_->finder_fault >> lane & 1));
      std::printf("backend %d", lane);
      for (int state = 0; state < STATES; state++) {
        if (lane_state_[lane][state]) std::printf(" %s=%llu", names[state], (unsigned long long)lane_state_[lane][state]);
      }
      std::printf("\n");
      if (lane_bytes_[lane] && value < options_.min_rate) {
        char text[160];
        std::snprintf(text, sizeof text, "rate of lane %d over the run: %.4f below %.4f bytes per cycle", lane, value,
                      options_.min_rate);
        fail(text);
      }
      if (top_->finder_fault >> lane & 1) fail("match finder fault on lane " + std::to_string(lane));
      if (start_offset_[lane] && lane_first_[lane] < lane_first_[0] + start_offset_[lane])
        fail("lane " + std::to_string(lane) + " started before its offset of " + std::to_string(start_offset_[lane]));
      if (top_->frames_good[lane] != queue_[lane].size() || top_->frames_aborted[lane] != 0)
        fail("lane " + std::to_string(lane) + " frame counters " + std::to_string(top_->frames_good[lane]) + " good, " +
             std::to_string(top_->frames_aborted[lane]) + " aborted");
    }
    report_blocks();
    size_t matched = 0;
    for (auto& object : objects_) matched += object->matched;
    std::printf("summary objects=%zu matched=%zu cycles=%llu lowest_object_rate=%.4f min_rate=%.4f seconds=%.1f "
                "cycles_per_second=%.0f\n",
                objects_.size(), matched, (unsigned long long)cycle_, lowest == 1e9 ? 0.0 : lowest, options_.min_rate,
                seconds, seconds > 0 ? double(cycle_) / seconds : 0.0);
    if (matched != objects_.size() && errors_ == 0) fail("not every frame matched the model");
    std::printf(errors_ ? "FAIL %d errors\n" : "PASS\n", errors_);
  }
};

bool parse_rate(const char* text, Slots& slots) {
  int numerator, denominator;
  if (std::sscanf(text, "%d/%d", &numerator, &denominator) != 2 || numerator <= 0 || denominator <= 0) return false;
  slots.numerator = numerator;
  slots.denominator = denominator;
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    bool has_value = i + 1 < argc;
    if (arg == "--plan" && has_value) {
      options.plan = argv[++i];
    } else if (arg == "--min-rate" && has_value) {
      options.min_rate = std::atof(argv[++i]);
    } else if (arg == "--reply-delay" && has_value) {
      options.reply_delay = std::atoi(argv[++i]);
    } else if (arg == "--repeat-tables" && has_value) {
      std::string mode = argv[++i];
      if (mode != "on" && mode != "off") {
        std::printf("ERROR bad --repeat-tables %s\n", mode.c_str());
        return 2;
      }
      options.repeat_tables = mode == "on";
    } else if (arg == "--limit" && has_value) {
      options.limit = std::strtoull(argv[++i], nullptr, 10);
    } else if (arg == "--link-rate" && has_value) {
      if (!parse_rate(argv[++i], options.link)) {
        std::printf("ERROR bad --link-rate %s\n", argv[i]);
        return 2;
      }
    } else {
      std::printf("ERROR unknown argument %s\n", arg.c_str());
      return 2;
    }
  }
  if (options.plan.empty()) {
    std::printf("ERROR no --plan given\n");
    return 2;
  }
  Bench bench(options);
  if (!bench.load()) return 2;
  return bench.run();
}
