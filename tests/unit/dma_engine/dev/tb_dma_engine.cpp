// DMA engine smoke testbench

#include "Vdma_engine.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

enum CacheOp { NOP = 0, STAGE = 1, STORE = 2, COMMIT = 6, DISCARD = 11, PIN = 12, UNPIN = 13 };
enum FrameState { FREE = 0, FILL_HOST = 1, FILL_MEDIA = 2, VALID = 3, DIRTY = 4, ERROR = 6 };

enum Register {
  R_CONFIG = 0x00, R_READ_START = 0x04, R_PIECE = 0x08, R_STAGE_RETRY = 0x0C, R_MAILBOX = 0x10,
  R_MAILBOX_FREE = 0x14, R_COMMAND = 0x18, R_STATUS = 0x1C, R_OPEN = 0x20, R_PENDING = 0x24,
  R_THROUGH_WAIT = 0x28, R_RELEASE_ERR = 0x2C, R_COMMITS = 0x30, R_SENT = 0x34, R_TAG_STATUS = 0x100
};

enum Event { EV_TAG_DONE = 1, EV_COMMIT = 2, EV_TAG_FAILED = 3, EV_RING_EMPTY = 4, EV_REFUSED = 5,
             EV_ABORT_DONE = 6, EV_UNEXPECTED = 7 };

uint64_t read_pattern(uint64_t lba, int word) {
  uint64_t x = lba * 0x9E3779B97F4A7C15ull + static_cast<uint64_t>(word) * 0xC2B2AE3D27D4EB4Full;
  x ^= x >> 29;
  return x * 0xBF58476D1CE4E5B9ull;
}

uint32_t write_pattern(uint64_t lba, int dword) {
  uint64_t x = (lba + 0x5555) * 0xD6E8FEB86659FD93ull + static_cast<uint64_t>(dword) * 0x94D049BB133111EBull;
  x ^= x >> 31;
  return static_cast<uint32_t>(x * 0x2545F4914F6CDD1Dull >> 17);
}

struct Frame {
  int state = FREE;
  int pins = 0;
  uint64_t lba = 0;
  uint64_t ready_at = 0;
  bool stored = false;
  uint64_t data[514] = {};
};

struct PendingResponse {
  uint64_t due;
  int op, seq, frame, state, ok;
};

struct TagExpect {
  bool write = false;
  uint64_t lba = 0;
  int sectors = 0;
  uint64_t bytes_done = 0;
  bool complete_seen = false;
};

class Bench {
 public:
  Vdma_engine* top;
  uint64_t now = 0;
  std::mt19937 rng{12345};
  int failures = 0;
  bool quiet_errors = false;

  // buffer
  uint64_t slot_memory[32][514] = {};
  std::set<int> free_slots, engine_slots;
  std::deque<std::pair<uint64_t, std::pair<int, int>>> read_pipe;
  int max_engine_slots = 0;

  // cache
  std::map<int, Frame> frames;
  std::deque<std::pair<uint64_t, uint64_t>> cmd_queue;
  std::deque<PendingResponse> responses;
  std::map<uint64_t, int> map_lba;
  int discards = 0, unpins = 0, commits = 0, bad_releases = 0;
  std::vector<uint64_t> release_cycles;
  std::vector<int> staged_frames;
  bool cache_always_ready = false;
  int next_free_frame = 100;

  // link
  std::vector<uint32_t> fis;
  std::deque<std::pair<uint64_t, bool>> done_queue;
  int fail_next_done = 0;
  std::map<int, TagExpect> tags;
  int read_tag = -1;
  uint64_t read_left = 0, read_offset = 0;
  int write_tag = -1;
  uint64_t write_left = 0, write_offset = 0;
  bool write_auto = false;
  int write_permits = 0;
  int write_fis_dwords = 2048;
  int crc_error_on_fis = -1;
  int write_fis_count = 0;
  std::vector<uint32_t> h2d_fis;
  size_t h2d_index = 0;
  bool h2d_good_now = true;
  uint32_t sdb_completed = 0;
  int sdb_count = 0;
  int setups = 0, activates = 0;
  int direct_read_tag = -1, direct_write_tag = -1;
  int ready_percent = 85;

  // rate mode: the link drains a 512-dword FIFO at 37.5 Mdword/s against 90 MHz,
  // and the host sends write payload at the same rate
  bool rate_mode = false;
  int link_level = 0;
  double link_credit = 0.0, host_credit = 0.0;
  bool link_in_fis = false;
  uint64_t hold_dwords = 0, data_dwords = 0;
  uint64_t sdram_free_at = 0;
  int burst_cycles = 60;

  // firmware
  std::deque<uint32_t> events;

  explicit Bench(Vdma_engine* dut) : top(dut) {
    for (int s = 0; s < 32; ++s) free_slots.insert(s);
  }

  void check(bool condition, const std::string& what) {
    if (!condition) {
      ++failures;
      if (failures < 20) std::printf("  FAIL at cycle %llu: %s\n", static_cast<unsigned long long>(now), what.c_str());
    }
  }

  bool chance(int percent) { return static_cast<int>(rng() % 100) < percent; }

  // cache command fields, packed as in cache_cmd_t
  static uint64_t bits(const VlWide<3>& w, int low, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) {
      int b = low + i;
      value |= static_cast<uint64_t>((w[b / 32] >> (b % 32)) & 1u) << i;
    }
    return value;
  }

  void set_inputs() {
    // buffer write and read grants, slot pool
    top->buf_wr_gnt = top->buf_wr_req && chance(70);
    top->buf_rd_gnt = top->buf_rd_req && chance(70);
    top->buf_alloc_gnt = 0;
    if (top->buf_alloc_req && chance(50) && !free_slots.empty() && engine_slots.size() < 24) {
      auto it = free_slots.begin();
      std::advance(it, rng() % free_slots.size());
      top->buf_alloc_gnt = 1;
      top->buf_alloc_slot = *it;
    }
    top->buf_rd_valid = 0;
    if (!read_pipe.empty() && read_pipe.front().first == now) {
      auto [slot, addr] = read_pipe.front().second;
      top->buf_rd_valid = 1;
      top->buf_rd_data = slot_memory[slot][addr];
    }

    // cache
    top->cache_cmd_ready = cache_always_ready || chance(80);
    top->cache_rsp_valid = 0;
    if (!responses.empty() && responses.front().due <= now) {
      const PendingResponse& r = responses.front();
      uint64_t rsp = (static_cast<uint64_t>(r.op) << 32) | (static_cast<uint64_t>(r.seq) << 24) |
                     (static_cast<uint64_t>(r.frame) << 10) | (static_cast<uint64_t>(r.state) << 7) |
                     static_cast<uint64_t>(r.ok);
      top->cache_rsp_valid = 1;
      top->cache_rsp = rsp;
    }

    // link
    top->d2h_ready = rate_mode ? (link_level < 512) : chance(ready_percent);
    top->d2h_done = 0;
    top->d2h_ok = 1;
    if (!done_queue.empty() && done_queue.front().first <= now) {
      top->d2h_done = 1;
      top->d2h_ok = done_queue.front().second;
    }
    top->h2d_valid = 0;
    bool host_may = rate_mode ? (host_credit >= 1.0) : chance(90);
    if (h2d_index < h2d_fis.size() && host_may) {
      top->h2d_valid = 1;
      top->h2d_data = h2d_fis[h2d_index];
      top->h2d_last = (h2d_index + 1 == h2d_fis.size());
      top->h2d_good = h2d_good_now;
    }

    top->event_ready = 1;
  }

  void process_cache_command(const VlWide<3>& command) {
    int op = static_cast<int>(bits(command, 76, 4));
    int seq = static_cast<int>(bits(command, 68, 8));
    int slot = static_cast<int>(bits(command, 63, 5));
    int frame = static_cast<int>(bits(command, 49, 14));
    uint64_t lba = bits(command, 1, 48);
    PendingResponse r{now + 3 + rng() % 12, op, seq, frame, 0, 1};
    Frame& f = frames[frame];
    switch (op) {
      case STAGE:
        r.due = std::max(now, sdram_free_at) + burst_cycles + rng() % 20;
        sdram_free_at = r.due;
        check(engine_slots.count(slot), "STAGE into a slot the engine does not hold");
        staged_frames.push_back(frame);
        if (f.state == FILL_MEDIA && f.ready_at <= now) f.state = VALID;
        if (f.state == VALID || f.state == DIRTY) {
          for (int w = 0; w < 514; ++w) slot_memory[slot][w] = f.data[w];
        } else {
          r.ok = 0;
        }
        check(f.pins > 0 || f.state == FILL_MEDIA, "STAGE of an unpinned frame");
        r.state = f.state;
        break;
      case STORE:
        r.due = std::max(now, sdram_free_at) + burst_cycles + rng() % 20;
        sdram_free_at = r.due;
        check(engine_slots.count(slot), "STORE from a slot the engine does not hold");
        check(f.state == FILL_HOST, "STORE into a frame that is not filling from the host");
        for (int w = 0; w < 514; ++w) f.data[w] = slot_memory[slot][w];
        f.stored = true;
        break;
      case COMMIT:
        check(f.state == FILL_HOST && f.stored, "COMMIT of a frame not stored or not filling");
        check((f.data[512] & 0xFFFFFFFFFFFFull) == lba, "side record LBA differs from the COMMIT LBA");
        f.state = DIRTY;
        f.lba = lba;
        map_lba[lba] = frame;
        ++commits;
        break;
      case DISCARD:
        release_cycles.push_back(now);
        if (f.state != FILL_HOST) { r.ok = 0; ++bad_releases; }
        else f.state = FREE;
        ++discards;
        break;
      case UNPIN:
        release_cycles.push_back(now);
        if (f.pins <= 0) { r.ok = 0; ++bad_releases; }
        else --f.pins;
        ++unpins;
        break;
      default:
        check(false, "unexpected cache op " + std::to_string(op));
    }
    responses.push_back(r);
  }

  void host_take_dword(uint32_t dword, bool last) {
    fis.push_back(dword);
    if (!last) return;
    done_queue.push_back({now + 20 + rng() % 20, fail_next_done == 0});
    if (fail_next_done > 0) --fail_next_done;
    int type = fis[0] & 0xFF;
    if (type == 0x41) {
      check(fis.size() == 7, "DMA Setup length");
      bool read = fis[0] >> 13 & 1;
      bool automatic = fis[0] >> 15 & 1;
      int tag = fis[1] & 0x1F;
      ++setups;
      check(tags.count(tag) == 1, "DMA Setup for an unknown tag");
      TagExpect& t = tags[tag];
      check(t.write != read, "DMA Setup direction");
      check(fis[4] == t.bytes_done, "DMA Setup buffer offset " + std::to_string(fis[4]) + " expected " +
                                        std::to_string(t.bytes_done));
      if (read) {
        check(read_left == 0 && write_left == 0, "DMA Setup while another transfer is open");
        read_tag = tag; read_left = fis[5]; read_offset = fis[4];
      } else {
        check(read_left == 0 && write_left == 0, "DMA Setup while another transfer is open");
        write_tag = tag; write_left = fis[5]; write_offset = fis[4]; write_auto = automatic;
        write_permits = automatic ? 1 : 0;
      }
    } else if (type == 0x39) {
      check(fis.size() == 1, "DMA Activate length");
      if (write_left == 0 && direct_write_tag >= 0) {
        // a non-queued write starts with its first DMA Activate
        write_tag = direct_write_tag;
        write_left = static_cast<uint64_t>(tags[write_tag].sectors) * 4096;
        write_offset = 0;
        direct_write_tag = -1;
      }
      check(write_left > 0, "DMA Activate with no write open");
      ++write_permits;
      ++activates;
    } else if (type == 0x46) {
      check(fis.size() >= 2 && fis.size() <= 2049, "Data FIS length");
      if (read_left == 0 && direct_read_tag >= 0) {
        // a non-queued read sends its Data FISes without a DMA Setup
        read_tag = direct_read_tag;
        read_left = static_cast<uint64_t>(tags[read_tag].sectors) * 4096;
        read_offset = 0;
        direct_read_tag = -1;
      }
      check(read_left > 0, "Data FIS with no read open");
      TagExpect& t = tags[read_tag];
      for (size_t i = 1; i < fis.size(); ++i) {
        uint64_t byte = read_offset;
        uint64_t lba = t.lba + byte / 4096;
        int dword = static_cast<int>(byte % 4096 / 4);
        uint64_t word = read_pattern(lba, dword / 2);
        uint32_t expect = (dword & 1) ? static_cast<uint32_t>(word >> 32) : static_cast<uint32_t>(word);
        if (fis[i] != expect) { check(false, "read data mismatch tag " + std::to_string(read_tag)); break; }
        read_offset += 4;
      }
      uint64_t bytes = (fis.size() - 1) * 4;
      read_left -= std::min<uint64_t>(read_left, bytes);
      t.bytes_done += bytes;
    } else if (type == 0xA1) {
      check(fis.size() == 2, "Set Device Bits length");
      check(fis[0] == 0x004040A1u, "Set Device Bits header");
      ++sdb_count;
      for (int tag = 0; tag < 32; ++tag) {
        if (!(fis[1] >> tag & 1)) continue;
        check(tags.count(tag) && !tags[tag].complete_seen, "completion of a tag not open");
        if (tags.count(tag)) {
          TagExpect& t = tags[tag];
          check(t.bytes_done == static_cast<uint64_t>(t.sectors) * 4096, "tag completed before all data moved");
          t.complete_seen = true;
        }
        sdb_completed |= 1u << tag;
      }
    } else {
      check(false, "unknown FIS type");
    }
    fis.clear();
  }

  void host_start_write_fis() {
    if (h2d_index < h2d_fis.size() || write_permits == 0 || write_left == 0) return;
    if (!done_queue.empty()) return;
    --write_permits;
    TagExpect& t = tags[write_tag];
    uint64_t dwords = std::min<uint64_t>(write_left / 4, static_cast<uint64_t>(write_fis_dwords));
    h2d_fis.clear();
    for (uint64_t i = 0; i < dwords; ++i) {
      uint64_t byte = write_offset + i * 4;
      h2d_fis.push_back(write_pattern(t.lba + byte / 4096, static_cast<int>(byte % 4096 / 4)));
    }
    h2d_index = 0;
    h2d_good_now = (write_fis_count != crc_error_on_fis);
    ++write_fis_count;
    write_offset += dwords * 4;
    write_left -= dwords * 4;
    t.bytes_done += dwords * 4;
  }

  void tick() {
    set_inputs();
    top->clk = 0;
    top->eval();

    // sample this cycle's transfers
    bool wr = top->buf_wr_req && top->buf_wr_gnt;
    int wr_slot = top->buf_wr_slot, wr_addr = top->buf_wr_addr;
    uint64_t wr_data = top->buf_wr_data;
    bool rd = top->buf_rd_req && top->buf_rd_gnt;
    int rd_slot = top->buf_rd_slot, rd_addr = top->buf_rd_addr;
    bool alloc = top->buf_alloc_req && top->buf_alloc_gnt;
    int alloc_slot = top->buf_alloc_slot;
    bool release = top->buf_release_req;
    int release_slot = top->buf_release_slot;
    bool cmd = top->cache_cmd_valid && top->cache_cmd_ready;
    VlWide<3> command = top->cache_cmd;
    bool rsp = top->cache_rsp_valid;
    bool d2h = top->d2h_valid && top->d2h_ready;
    uint32_t d2h_data = top->d2h_data;
    bool d2h_last = top->d2h_last;
    bool h2d = top->h2d_valid && top->h2d_ready;
    bool done = top->d2h_done;
    bool event = top->event_valid && top->event_ready;
    uint32_t event_data = top->event_data;

    top->clk = 1;
    top->eval();

    // buffer
    if (wr) {
      check(engine_slots.count(wr_slot), "write to a slot the engine does not hold");
      check(wr_addr < 514, "write address");
      slot_memory[wr_slot][wr_addr] = wr_data;
    }
    if (rd) {
      check(engine_slots.count(rd_slot), "read of a slot the engine does not hold");
      read_pipe.push_back({now + 3, {rd_slot, rd_addr}});
    }
    if (!read_pipe.empty() && read_pipe.front().first == now) read_pipe.pop_front();
    if (alloc) {
      free_slots.erase(alloc_slot);
      engine_slots.insert(alloc_slot);
      max_engine_slots = std::max<int>(max_engine_slots, static_cast<int>(engine_slots.size()));
    }
    if (release) {
      check(engine_slots.count(release_slot), "release of a slot the engine does not hold");
      engine_slots.erase(release_slot);
      free_slots.insert(release_slot);
    }

    // cache
    if (cmd) process_cache_command(command);
    if (rsp) responses.pop_front();

    // link
    if (done) done_queue.pop_front();
    if (d2h) host_take_dword(d2h_data, d2h_last);
    if (h2d) {
      ++h2d_index;
      if (rate_mode) host_credit -= 1.0;
    }
    if (rate_mode) {
      if (d2h) ++link_level;
      link_credit += 37.5 / 90.0;
      if (link_credit >= 1.0) {
        link_credit -= 1.0;
        if (link_level > 0) --link_level;
        else if (link_in_fis) ++hold_dwords;
      }
      if (d2h && (d2h_data & 0xFF) == 0x46 && fis.size() == 1) link_in_fis = true;
      if (d2h && d2h_last) link_in_fis = false;
      if (d2h && link_in_fis) ++data_dwords;
      host_credit = std::min(host_credit + 37.5 / 90.0, 2.0);
    }
    host_start_write_fis();

    if (event) events.push_back(event_data);

    top->clk = 0;
    top->eval();
    ++now;
  }

  void run(int cycles) { for (int i = 0; i < cycles; ++i) tick(); }

  bool run_until(const std::function<bool()>& condition, int limit, const std::string& what) {
    for (int i = 0; i < limit; ++i) {
      if (condition()) return true;
      tick();
    }
    check(false, "timeout waiting for " + what);
    return false;
  }

  uint32_t reg_access(bool write, int address, uint32_t value, bool* error = nullptr) {
    top->reg_valid = 1;
    top->reg_write = write;
    top->reg_addr = address;
    top->reg_wdata = value;
    tick();
    top->reg_valid = 0;
    for (int i = 0; i < 16; ++i) {
      if (top->reg_ack) {
        uint32_t data = top->reg_rdata;
        if (error) *error = top->reg_error;
        else check(!top->reg_error, "register error at " + std::to_string(address));
        tick();
        return data;
      }
      tick();
    }
    check(false, "no register acknowledge");
    return 0;
  }

  void reg_write(int address, uint32_t value) { reg_access(true, address, value); }
  uint32_t reg_read(int address) { return reg_access(false, address, 0); }

  uint32_t epoch() { return top->epoch; }

  // descriptor words
  void post(const std::vector<uint32_t>& words) {
    for (uint32_t w : words) reg_write(R_MAILBOX, w);
  }

  static uint32_t head(int op, int epoch, int tag, bool write, bool through, int low) {
    return static_cast<uint32_t>(op) << 30 | static_cast<uint32_t>(epoch & 15) << 26 |
           static_cast<uint32_t>(tag) << 21 | static_cast<uint32_t>(write) << 20 |
           static_cast<uint32_t>(through) << 19 | static_cast<uint32_t>(low & 0xFFFF);
  }

  static uint32_t extent(int first, int run) { return static_cast<uint32_t>(run) << 14 | static_cast<uint32_t>(first); }

  // make frames for a read: pinned, valid at once or after a delay
  std::vector<uint32_t> read_frames(uint64_t lba, int count, uint64_t fill_delay, bool scatter) {
    std::vector<uint32_t> list;
    int first = next_free_frame, run = 0;
    for (int i = 0; i < count; ++i) {
      int f = next_free_frame++;
      if (scatter && i % 3 == 2) f = ++next_free_frame, ++next_free_frame;
      Frame& fr = frames[f];
      fr.state = fill_delay ? FILL_MEDIA : VALID;
      fr.ready_at = now + fill_delay * (i + 1);
      fr.pins = 1;
      fr.lba = lba + i;
      for (int w = 0; w < 512; ++w) fr.data[w] = read_pattern(lba + i, w);
      fr.data[512] = lba + i;
      if (run > 0 && f == first + run && run < 64) {
        ++run;
      } else {
        if (run > 0) list.push_back(extent(first, run));
        first = f;
        run = 1;
      }
    }
    if (run > 0) list.push_back(extent(first, run));
    ++next_free_frame;
    return list;
  }

  std::vector<uint32_t> write_frames(int count, std::vector<int>* named) {
    std::vector<uint32_t> list;
    int first = next_free_frame;
    for (int i = 0; i < count; ++i) {
      Frame& fr = frames[next_free_frame];
      fr = Frame();
      fr.state = FILL_HOST;
      if (named) named->push_back(next_free_frame);
      ++next_free_frame;
    }
    for (int done = 0; done < count; done += 64) list.push_back(extent(first + done, std::min(64, count - done)));
    ++next_free_frame;
    return list;
  }

  void new_tag(int tag, bool write, bool through, uint64_t lba, int sectors, const std::vector<uint32_t>& extents,
               int epoch_value = -1, bool direct = false) {
    int e = epoch_value < 0 ? static_cast<int>(epoch()) : epoch_value;
    TagExpect t;
    t.write = write; t.lba = lba; t.sectors = sectors;
    tags[tag] = t;
    std::vector<uint32_t> words = {head(0, e, tag, write, through, sectors & 0xFFFF) | (direct ? 1u << 18 : 0u),
                                   static_cast<uint32_t>(lba),
                                   static_cast<uint32_t>(lba >> 32 & 0xFFFF) | static_cast<uint32_t>(extents.size()) << 16};
    words.insert(words.end(), extents.begin(), extents.end());
    post(words);
  }

  void extend(int tag, bool write, const std::vector<uint32_t>& extents) {
    std::vector<uint32_t> words = {head(1, static_cast<int>(epoch()), tag, write, false, static_cast<int>(extents.size()))};
    words.insert(words.end(), extents.begin(), extents.end());
    post(words);
  }

  int count_events(int type, int tag = -1) {
    int n = 0;
    for (uint32_t e : events)
      if (static_cast<int>(e >> 24 & 0xF) == type && (tag < 0 || static_cast<int>(e >> 19 & 0x1F) == tag)) ++n;
    return n;
  }

  bool idle() {
    return top->reg_ack == 0 && engine_slots.empty() && responses.empty() && done_queue.empty() &&
           h2d_index >= h2d_fis.size();
  }

  void expect_quiet(const std::string& name) {
    run(400);
    uint32_t open = reg_read(R_OPEN);
    check(open == 0, name + ": tags still open " + std::to_string(open));
    check(engine_slots.empty(), name + ": engine still holds " + std::to_string(engine_slots.size()) + " slots");
    int pinned = 0, filling = 0;
    for (auto& [n, f] : frames) {
      pinned += f.pins;
      if (f.state == FILL_HOST) ++filling;
    }
    check(pinned == 0, name + ": frames still pinned " + std::to_string(pinned));
    check(filling == 0, name + ": frames still filling from the host " + std::to_string(filling));
    check(bad_releases == 0, name + ": releases answered not ok " + std::to_string(bad_releases));
  }

  // pulse the core90 reset and clear what the rest of core90 clears
  void reset_core90() {
    top->rst = 1;
    bool quiet_ports = true;
    for (int i = 0; i < 6; ++i) {
      tick();
      if (i > 0 && (top->h2d_ready || top->reg_ack || top->buf_alloc_req || top->cache_cmd_valid ||
                    top->d2h_valid || top->event_valid || top->buf_wr_req || top->buf_rd_req))
        quiet_ports = false;
    }
    check(quiet_ports, "a port offered or took a transfer during reset");

    // The rest of core90 resets too. The buffer takes its slots back and the
    // cache drops the engine's open commands, but pins stay with the frames.
    engine_slots.clear();
    for (int slot = 0; slot < 32; ++slot) free_slots.insert(slot);
    responses.clear();
    read_pipe.clear();
    done_queue.clear();
    fis.clear();
    reset_link_state();
    top->rst = 0;
  }

  uint32_t tag_status(int tag) { return reg_read(R_TAG_STATUS + 4 * tag); }

  void reset_link_state() {
    tags.clear();
    read_left = write_left = 0;
    write_permits = 0;
    h2d_fis.clear();
    h2d_index = 0;
    sdb_completed = 0;
    events.clear();
    crc_error_on_fis = -1;
    write_fis_count = 0;
  }
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  auto* top = new Vdma_engine;
  Bench b(top);
  int passed = 0, failed = 0;

  auto finish = [&](const std::string& name, int before) {
    if (b.failures == before) { ++passed; std::printf("PASS %s\n", name.c_str()); }
    else { ++failed; std::printf("FAIL %s\n", name.c_str()); }
    std::fflush(stdout);
  };

  // reset
  top->rst = 1;
  top->epoch = 3;
  top->abort_req = 0;
  top->reg_valid = 0;
  b.run(10);
  top->rst = 0;
  b.run(40);

  // 1: reads that hit, two tags
  {
    int before = b.failures;
    std::printf("test 1: two short reads from valid frames\n");
    b.reset_link_state();
    b.new_tag(4, false, false, 1000, 3, b.read_frames(1000, 3, 0, false));
    b.new_tag(9, false, false, 5000, 2, b.read_frames(5000, 2, 0, true));
    b.run_until([&] { return (b.sdb_completed & 0x210) == 0x210; }, 60000, "both reads complete");
    b.check(b.count_events(EV_TAG_DONE, 4) == 1 && b.count_events(EV_TAG_DONE, 9) == 1, "TAG_DONE events");
    b.expect_quiet("test 1");
    finish("two short reads", before);
  }

  // 2: read misses with pieces and several tags, frames fill slowly
  {
    int before = b.failures;
    std::printf("test 2: read misses in pieces of 4 with other tags interleaved\n");
    b.reset_link_state();
    b.reg_write(R_CONFIG, 0x6);
    b.reg_write(R_PIECE, 4);
    b.reg_write(R_READ_START, 4);
    b.reg_write(R_STAGE_RETRY, 64);
    b.new_tag(1, false, false, 20000, 12, b.read_frames(20000, 12, 1500, false));
    b.new_tag(2, false, false, 30000, 2, b.read_frames(30000, 2, 0, false));
    b.new_tag(3, false, false, 40000, 5, b.read_frames(40000, 5, 0, true));
    b.new_tag(7, false, false, 50000, 1, b.read_frames(50000, 1, 0, false));
    b.new_tag(8, false, false, 60000, 6, b.read_frames(60000, 6, 300, false));
    b.run_until([&] { return (b.sdb_completed & 0x18E) == 0x18E; }, 400000, "five reads complete");
    b.check(b.max_engine_slots <= 24, "engine slot quota");
    b.expect_quiet("test 2");
    finish("read misses in pieces", before);
  }

  // 3: writes without and with Auto-Activate, FIS sizes that split frames
  for (int automatic = 0; automatic < 2; ++automatic) {
    int before = b.failures;
    std::printf("test 3%c: write of 5 sectors, Auto-Activate %s, 1,536-dword FISes\n", automatic ? 'b' : 'a',
                automatic ? "on" : "off");
    b.reset_link_state();
    b.reg_write(R_CONFIG, automatic ? 0x7 : 0x6);
    b.reg_write(R_PIECE, 16);
    b.write_fis_dwords = 1536;
    uint64_t lba = 70000 + automatic * 100;
    int activates = b.activates;
    b.new_tag(5, true, false, lba, 5, b.write_frames(5, nullptr));
    b.run_until([&] { return (b.sdb_completed & 0x20) != 0; }, 200000, "write complete");
    for (int s = 0; s < 5; ++s) {
      bool found = b.map_lba.count(lba + s);
      b.check(found, "sector committed");
      if (!found) continue;
      Frame& f = b.frames[b.map_lba[lba + s]];
      bool same = true;
      for (int d = 0; d < 1024; ++d) {
        uint64_t word = f.data[d / 2];
        uint32_t value = (d & 1) ? static_cast<uint32_t>(word >> 32) : static_cast<uint32_t>(word);
        if (value != write_pattern(lba + s, d)) same = false;
      }
      b.check(same, "written sector data");
    }
    b.check(b.count_events(EV_COMMIT, 5) == 5, "one COMMIT event per frame");
    std::printf("  DMA Activate FISes: %d\n", b.activates - activates);
    b.write_fis_dwords = 2048;
    b.expect_quiet("test 3");
    finish(automatic ? "write with Auto-Activate" : "write with DMA Activate", before);
  }

  // 4: bad CRC on the second Data FIS of a write
  {
    int before = b.failures;
    std::printf("test 4: bad CRC on the second Data FIS\n");
    b.reset_link_state();
    b.reg_write(R_CONFIG, 0x6);
    b.write_fis_dwords = 1536;
    b.crc_error_on_fis = 1;
    int commits = b.commits, discards = b.discards;
    b.new_tag(6, true, false, 80000, 4, b.write_frames(4, nullptr));
    b.run_until([&] { return b.count_events(EV_TAG_FAILED, 6) == 1; }, 200000, "TAG_FAILED for the CRC error");
    std::printf("  commits %d, discards %d\n", b.commits - commits, b.discards - discards);
    b.check(b.commits - commits <= 1, "no frame touched by the bad FIS committed");
    b.check(!b.map_lba.count(80001), "frame of LBA 80001 not committed");
    b.check((b.sdb_completed & 0x40) == 0, "failed tag not completed");
    b.write_fis_dwords = 2048;
    b.expect_quiet("test 4");
    finish("bad CRC discards", before);
  }

  // 5: write-through tag waits for COMPLETE_TAG
  {
    int before = b.failures;
    std::printf("test 5: write-through tag\n");
    b.reset_link_state();
    b.new_tag(11, true, true, 90000, 2, b.write_frames(2, nullptr));
    b.run_until([&] { return b.count_events(EV_COMMIT, 11) == 2; }, 100000, "commits of the write-through tag");
    b.run(2000);
    b.check((b.sdb_completed & (1u << 11)) == 0, "write-through tag not completed before COMPLETE_TAG");
    b.check(b.reg_read(R_THROUGH_WAIT) == (1u << 11), "tag waits for COMPLETE_TAG");
    b.post({Bench::head(2, static_cast<int>(b.epoch()), 11, true, false, 0)});
    b.run_until([&] { return (b.sdb_completed & (1u << 11)) != 0; }, 20000, "completion after COMPLETE_TAG");
    b.expect_quiet("test 5");
    finish("write-through", before);
  }

  // 6: stale descriptors are refused and their frames released
  {
    int before = b.failures;
    std::printf("test 6: descriptors with an old epoch\n");
    b.reset_link_state();
    int unpins = b.unpins, discards = b.discards;
    b.new_tag(12, false, false, 100000, 3, b.read_frames(100000, 3, 0, false), 2);
    b.new_tag(13, true, false, 100100, 2, b.write_frames(2, nullptr), 2);
    b.tags.erase(12);
    b.tags.erase(13);
    b.run(2000);
    b.check(b.count_events(EV_REFUSED) == 2, "two REFUSED events");
    b.check(b.unpins - unpins == 3 && b.discards - discards == 2, "stale frames released");
    b.expect_quiet("test 6");
    finish("stale epoch", before);
  }

  // 7: long read fed by EXTEND on RING_EMPTY
  {
    int before = b.failures;
    std::printf("test 7: 40-sector read extended on RING_EMPTY\n");
    b.reset_link_state();
    b.reg_write(R_CONFIG, 0x4);
    auto all = b.read_frames(110000, 40, 0, true);
    size_t given = std::min<size_t>(3, all.size());
    b.new_tag(14, false, false, 110000, 40, std::vector<uint32_t>(all.begin(), all.begin() + given));
    int handled = 0;
    b.run_until([&] {
      int starving = b.count_events(EV_RING_EMPTY, 14);
      if (starving > handled && given < all.size()) {
        handled = starving;
        size_t more = std::min<size_t>(4, all.size() - given);
        b.extend(14, false, std::vector<uint32_t>(all.begin() + given, all.begin() + given + more));
        given += more;
      }
      return (b.sdb_completed & (1u << 14)) != 0;
    }, 400000, "extended read complete");
    std::printf("  RING_EMPTY events %d, extents %zu\n", handled, all.size());
    b.expect_quiet("test 7");
    finish("read extended by firmware", before);
  }

  // 8: recovery abort in the middle of a read and a write
  {
    int before = b.failures;
    std::printf("test 8: recovery abort with a read and a write open\n");
    b.reset_link_state();
    b.reg_write(R_CONFIG, 0x6);
    b.new_tag(15, false, false, 120000, 20, b.read_frames(120000, 20, 2000, false));
    b.new_tag(16, true, false, 130000, 30, b.write_frames(30, nullptr));
    b.run(6000);
    top->epoch = 4;
    top->abort_req = 1;
    b.h2d_fis.clear();
    b.h2d_index = 0;
    b.run_until([&] { return top->abort_done == 1; }, 100000, "abort_done");
    std::printf("  abort_done after the request: cycle %llu\n", static_cast<unsigned long long>(b.now));
    top->abort_req = 0;
    b.run(10);
    b.check(top->abort_done == 0, "abort_done falls after the request");
    b.done_queue.clear();
    b.read_left = b.write_left = 0;
    b.expect_quiet("test 8");
    b.check(b.count_events(EV_ABORT_DONE) == 1, "recovery event");
    finish("recovery abort", before);
  }

  // 9: ABORT_ALL with tags open
  {
    int before = b.failures;
    std::printf("test 9: ABORT_ALL\n");
    b.reset_link_state();
    b.new_tag(17, false, false, 140000, 8, b.read_frames(140000, 8, 5000, false));
    b.new_tag(18, true, false, 150000, 4, b.write_frames(4, nullptr));
    b.run(3000);
    b.reg_write(R_CONFIG, 0x2);
    b.reg_write(R_COMMAND, 1);
    b.run_until([&] { return b.count_events(EV_ABORT_DONE) == 1; }, 200000, "ABORT_ALL done");
    b.check(b.count_events(EV_TAG_FAILED, 17) == 1, "TAG_FAILED for tag 17");
    b.run(3000);
    b.reg_write(R_PENDING, 0xFFFFFFFFu);
    b.reg_write(R_CONFIG, 0x6);
    b.h2d_fis.clear();
    b.h2d_index = 0;
    b.read_left = b.write_left = 0;
    b.expect_quiet("test 9");
    finish("abort all", before);
  }

  // 11: read rate against the link and a serial SDRAM
  {
    int before = b.failures;
    std::printf("test 11: 64-sector read, link at 150 MB/s, one SDRAM burst of 740 cycles at a time\n");
    b.reset_link_state();
    b.reg_write(R_CONFIG, 0x4);
    b.rate_mode = true;
    b.burst_cycles = 740;
    b.hold_dwords = b.data_dwords = 0;
    auto frames = b.read_frames(160000, 64, 0, false);
    std::vector<uint32_t> first(frames.begin(), frames.end());
    uint64_t start = b.now;
    b.new_tag(19, false, false, 160000, 64, first);
    b.run_until([&] { return (b.sdb_completed & (1u << 19)) != 0; }, 2000000, "rate read complete");
    uint64_t cycles = b.now - start;
    double link_share = static_cast<double>(b.data_dwords) / (cycles * 37.5 / 90.0);
    std::printf("  %llu data dwords in %llu cycles, link busy %.1f%%, HOLD dwords %llu (%.2f%% of data)\n",
                static_cast<unsigned long long>(b.data_dwords), static_cast<unsigned long long>(cycles), 100.0 * link_share,
                static_cast<unsigned long long>(b.hold_dwords), 100.0 * b.hold_dwords / std::max<uint64_t>(1, b.data_dwords));
    b.check(b.hold_dwords * 100 <= b.data_dwords, "HOLD on more than 1% of the read's data dwords");
    b.rate_mode = false;
    b.burst_cycles = 60;
    b.expect_quiet("test 11");
    finish("read rate", before);
  }

  // 12: write rate with the host sending at link rate
  {
    int before = b.failures;
    std::printf("test 12: 48-sector write, host at 150 MB/s, Auto-Activate off\n");
    b.reset_link_state();
    b.reg_write(R_CONFIG, 0x4);
    b.rate_mode = true;
    b.burst_cycles = 740;
    uint64_t start = b.now;
    b.new_tag(20, true, false, 170000, 48, b.write_frames(48, nullptr));
    b.run_until([&] { return (b.sdb_completed & (1u << 20)) != 0; }, 2000000, "rate write complete");
    uint64_t cycles = b.now - start;
    double share = 48.0 * 1024 / (cycles * 37.5 / 90.0);
    std::printf("  48 sectors in %llu cycles, %.1f%% of the link rate\n", static_cast<unsigned long long>(cycles), 100.0 * share);
    b.check(share > 0.90, "write below 90% of the link rate");
    b.rate_mode = false;
    b.burst_cycles = 60;
    b.expect_quiet("test 12");
    finish("write rate", before);
  }

  // 13: core90 reset in the middle of a read and a write, then an access in
  // the first cycle after it
  {
    int before = b.failures;
    std::printf("test 13: core90 reset in mid-traffic, register access in its first cycle after\n");
    b.reset_link_state();
    b.reg_write(R_CONFIG, 0x6);
    b.new_tag(21, false, false, 180000, 12, b.read_frames(180000, 12, 800, false));
    b.new_tag(22, true, false, 190000, 8, b.write_frames(8, nullptr));
    b.run(5000);
    b.reset_core90();
    top->reg_valid = 1;
    top->reg_write = 0;
    top->reg_addr = R_MAILBOX_FREE;
    b.tick();
    top->reg_valid = 0;
    bool answered = false;
    for (int i = 0; i < 16 && !answered; ++i) {
      if (top->reg_ack) {
        answered = true;
        b.check(top->reg_rdata == 512 && !top->reg_error, "mailbox empty after reset");
      }
      b.tick();
    }
    b.check(answered, "access in the first cycle after reset answered");
    b.check(b.reg_read(R_OPEN) == 0, "no tag open after reset");

    // firmware releases what the lost tags held
    for (auto& [n, f] : b.frames) {
      if (f.pins > 0 && f.lba >= 180000 && f.lba < 180012) f.pins = 0;
      if (f.state == FILL_HOST) f.state = FREE;
    }
    b.run(100);
    b.new_tag(23, false, false, 200000, 3, b.read_frames(200000, 3, 0, false));
    b.run_until([&] { return (b.sdb_completed & (1u << 23)) != 0; }, 100000, "read after reset");
    b.expect_quiet("test 13");
    finish("core90 reset", before);
  }

  // 14: non-queued read and write, no DMA Setup and no Set Device Bits
  {
    int before = b.failures;
    std::printf("test 14: non-queued read of 3 sectors and write of 2 sectors, Auto-Activate on\n");
    b.reset_link_state();
    b.reg_write(R_CONFIG, 0x7);
    int setups = b.setups, activates = b.activates, sdbs = b.sdb_count;
    b.direct_read_tag = 24;
    b.new_tag(24, false, false, 210000, 3, b.read_frames(210000, 3, 0, false), -1, true);
    b.run_until([&] { return b.count_events(EV_TAG_DONE, 24) == 1; }, 100000, "non-queued read done");
    b.check(b.tags[24].bytes_done == 3 * 4096, "non-queued read data");
    b.direct_write_tag = 25;
    b.new_tag(25, true, false, 220000, 2, b.write_frames(2, nullptr), -1, true);
    b.run_until([&] { return b.count_events(EV_TAG_DONE, 25) == 1; }, 100000, "non-queued write done");
    b.check(b.map_lba.count(220000) && b.map_lba.count(220001), "non-queued write committed");
    b.run(2000);
    std::printf("  DMA Setup FISes %d, DMA Activate FISes %d, Set Device Bits FISes %d\n", b.setups - setups,
                b.activates - activates, b.sdb_count - sdbs);
    b.check(b.setups == setups, "no DMA Setup for a non-queued transfer");
    b.check(b.activates - activates == 1, "one DMA Activate for a one-FIS non-queued write");
    b.check(b.sdb_count == sdbs && b.reg_read(R_PENDING) == 0, "no Set Device Bits for a non-queued command");
    b.expect_quiet("test 14");
    finish("non-queued transfers", before);
  }

  // 15: teardown releases one frame per cycle while the cache is ready
  {
    int before = b.failures;
    std::printf("test 15: FAIL_TAG of a read holding 64 frames, cache always ready\n");
    b.reset_link_state();
    b.cache_always_ready = true;
    b.new_tag(26, false, false, 230000, 64, b.read_frames(230000, 64, 1000000, false));
    b.run(3000);
    b.release_cycles.clear();
    b.post({Bench::head(3, static_cast<int>(b.epoch()), 26, false, false, 0)});
    b.run_until([&] { return b.count_events(EV_TAG_FAILED, 26) == 1; }, 100000, "FAIL_TAG teardown");
    size_t n = b.release_cycles.size();
    uint64_t span = n ? b.release_cycles.back() - b.release_cycles.front() + 1 : 0;
    std::printf("  %zu releases in %llu cycles\n", n, static_cast<unsigned long long>(span));
    b.check(n >= 58 && span <= n + 8, "teardown releases below one per cycle");
    b.cache_always_ready = false;
    b.expect_quiet("test 15");
    finish("release rate", before);
  }

  // 16: core90 reset while ten read tags hold extents in their rings, then
  // reads on four of those tags
  {
    int before = b.failures;
    std::printf("test 16: core90 reset with extents waiting in ten tag rings, then reads on four of them\n");
    b.reset_link_state();

    // open more read tags than the contexts take
    // Their frames never fill. A loaded context stalls on the first frame of
    // its first extent, and every tag keeps at least two extents queued.
    const std::vector<int> cut = {1, 4, 7, 10, 13, 17, 20, 24, 28, 31};
    for (size_t i = 0; i < cut.size(); ++i) {
      uint64_t lba = 240000 + 100 * i;
      b.new_tag(cut[i], false, false, lba, 6, b.read_frames(lba, 6, 1000000, true));
    }
    b.run(1000);

    // count tags holding extents before the reset
    int holding = 0, extents = 0, assigned = 0;
    for (int tag = 0; tag < 32; ++tag) {
      uint32_t status = b.tag_status(tag);
      int entries = static_cast<int>(status >> 8 & 0x1F);
      if (tag != 0 && entries != 0) ++holding;
      extents += entries;
      if (status >> 23 & 1) ++assigned;
    }
    std::printf("  before reset: %d tags hold %d extents, %d tags in a read context\n", holding, extents, assigned);
    b.check(holding == static_cast<int>(cut.size()), "every cut tag holds extents before the reset");
    b.check(assigned == 3, "three tags in the read contexts before the reset");

    b.reset_core90();

    // release the frames of the cut tags
    for (auto& [n, f] : b.frames)
      if (f.pins > 0 && f.lba >= 240000 && f.lba < 241000) f.pins = 0;

    // check every tag after the ring sweep
    b.run(32);
    int wrong = 0;
    for (int tag = 0; tag < 32; ++tag) {
      uint32_t status = b.tag_status(tag);
      if ((status & 0x1FFF) != 0 || (status >> 20 & 1)) {
        ++wrong;
        char text[64];
        std::snprintf(text, sizeof text, "TAG_STATUS of tag %d reads 0x%08x after reset", tag, status);
        b.check(false, text);
      }
    }
    std::printf("  after reset: %d of 32 tags not clear\n", wrong);

    // read again on tags that held extents
    const std::vector<int> again = {1, 7, 17, 31};
    std::vector<int> expected;
    uint32_t mask = 0;
    b.staged_frames.clear();
    for (size_t i = 0; i < again.size(); ++i) {
      uint64_t lba = 250000 + 100 * i;
      auto list = b.read_frames(lba, 5, 0, true);
      for (uint32_t entry : list)
        for (uint32_t k = 0; k < (entry >> 14); ++k) expected.push_back(static_cast<int>((entry & 0x3FFF) + k));
      b.new_tag(again[i], false, false, lba, 5, list);
      mask |= 1u << again[i];
    }
    b.run_until([&] { return (b.sdb_completed & mask) == mask; }, 200000, "reads after reset");

    // compare what each tag moved with its own frames
    for (int tag : again) {
      std::string name = "tag " + std::to_string(tag);
      b.check(b.tags[tag].bytes_done == 5 * 4096, name + " moved " + std::to_string(b.tags[tag].bytes_done) + " bytes");
      b.check(b.count_events(EV_TAG_DONE, tag) == 1, name + " TAG_DONE");
    }
    std::sort(expected.begin(), expected.end());
    std::sort(b.staged_frames.begin(), b.staged_frames.end());
    std::printf("  reads after reset: %zu frames staged, %zu listed\n", b.staged_frames.size(), expected.size());
    b.check(b.staged_frames == expected, "frames staged after the reset are the new extents' frames");
    b.check(b.count_events(EV_TAG_FAILED) == 0 && b.count_events(EV_REFUSED) == 0, "no tag failed or refused after reset");
    b.expect_quiet("test 16");
    finish("core90 reset with extents in the rings", before);
  }

  // 10: a register outside the map answers with an error
  {
    int before = b.failures;
    std::printf("test 10: unmapped register\n");
    bool error = false;
    b.reg_access(false, 0x0400, 0, &error);
    b.check(error, "unmapped read answers with an error");
    finish("unmapped register", before);
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  delete top;
  return failed ? 1 : 0;
}
