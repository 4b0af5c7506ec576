#pragma once

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

// Two x16 SDR parts as one 32-bit rank, checked command by command.
class SdramModel {
 public:
  // TIMING IN MEMORY CYCLES
  int row_precharge = 2;        // tRP
  int row_to_column = 2;        // tRCD
  int refresh_cycle = 7;        // tRFC
  int write_recovery = 2;       // tWR
  int mode_to_command = 2;      // tMRD
  int refresh_interval = 750;
  int power_up_wait = 20000;
  int cas_latency = 3;
  uint32_t mode_value = 0x033;  // burst 8, sequential, CAS 3, burst write
  int burst_spacing = 8;
  int dropped_write = -1;       // planted fault, index of a write word to lose
  bool forget_active = false;   // planted fault
  bool keep_open = false;       // planted fault
  bool ignore_mask = false;     // planted fault

  struct Pins {
    bool cke;
    unsigned command;           // {cs_n, ras_n, cas_n, we_n}
    unsigned bank;
    unsigned address;
    unsigned mask;
    uint32_t dq_out;
    bool dq_drive;
  };

  std::function<void(const std::string &, const std::string &)> report;

  // CAPTURE BOOKKEEPING
  uint32_t epoch = 0;
  int64_t highest_written = -1;
  std::vector<int64_t> write_cycles;
  std::vector<uint32_t> masked_words;   // word addresses of masked write beats

  // WRITE commands to the row of the previous WRITE with no other command
  // between, by spacing in cycles
  std::vector<std::pair<int64_t, int64_t>> same_row_writes;
  int64_t cycle = 0;
  bool initialized = false;
  bool tolerant = false;
  int64_t longest_refresh_gap = 0;
  int64_t late_refreshes = 0;   // checked once, at the end of the run
  std::map<std::string, int64_t> closest;

  void spacing(const char *name, int64_t value) {
    auto found = closest.find(name);
    if (found == closest.end() || value < found->second)
      closest[name] = value;
  }

  void new_epoch() {
    epoch++;
    highest_written = -1;
    write_cycles.clear();
    masked_words.clear();
    same_row_writes.clear();
  }

  // Held while the controller's reset is asserted. The part keeps its state,
  // so a burst cut short and the missing refreshes are excused until the
  // controller refreshes again.
  void controller_reset() {
    tolerant = true;
    write_burst.active = false;
  }

  uint32_t word(uint32_t address) const {
    auto found = storage.find(address);
    if (found == storage.end())
      return background(address);
    return found->second.data;
  }

  bool written_in_epoch(uint32_t address) const {
    auto found = storage.find(address);
    return found != storage.end() && found->second.epoch == epoch;
  }

  static uint32_t background(uint32_t address) {
    uint32_t value = address * 2654435761u;
    return value ^ (value >> 15) ^ 0x5a5a0000u;
  }

  // SAMPLE AT A RISING EDGE
  void edge(const Pins &pins) {
    cycle++;
    const int64_t now = cycle;

    if (!pins.cke) {
      if (initialized && !tolerant)
        flag("cke", "CKE low after initialization");
      return;
    }

    unsigned command = pins.command & 0xf;
    bool nop = (command & 0x8) || command == 0x7;

    for (const auto &read : reads)
      if (now >= read + cas_latency && now <= read + cas_latency + 7 && pins.dq_drive)
        flag("contention", "controller drives DQ while the memory returns read data");

    if (!nop) {
      if (!first_command_seen) {
        first_command_seen = true;
        if (power_up_nops < power_up_wait)
          flag("power_up", "first command after " + std::to_string(power_up_nops) + " NOP cycles");
        if (command != 0x2 || !(pins.address & 0x400))
          flag("init_order", "first command is not PRECHARGE ALL");
      }
      if (last_refresh > NEVER)
        spacing("tRFC", now - last_refresh);
      if (last_mode > NEVER)
        spacing("tMRD", now - last_mode);
      if (now < last_refresh + refresh_cycle)
        flag("tRFC", "command " + std::to_string(now - last_refresh) + " cycles after REFRESH");
      if (now < last_mode + mode_to_command)
        flag("tMRD", "command " + std::to_string(now - last_mode) + " cycles after LOAD MODE");
      decode(command, pins, now);
    } else if (!first_command_seen) {
      power_up_nops++;
    }

    // WRITE DATA
    if (write_burst.active) {
      int64_t index = now - write_burst.start;
      if (index >= 0 && index < 8) {
        unsigned column = (write_burst.column & ~7u) | ((write_burst.column + index) & 7u);
        uint32_t address = (write_burst.row << 11) | (write_burst.bank << 9) | column;
        if (!pins.dq_drive) {
          if (!tolerant)
            flag("write_data", "write data not driven");
        } else {
          store(address, pins.dq_out, pins.mask, now);
        }
      }
      if (index >= 7)
        write_burst.active = false;
    }

    if (initialized && !tolerant && !refresh_late && now - last_refresh > refresh_interval) {
      refresh_late = true;
      late_refreshes++;
    }

    while (!reads.empty() && reads.front() + cas_latency + 7 < now)
      reads.pop_front();
  }

  // Data the memory drives for the next rising edge.
  uint32_t dq_for_next_edge() const {
    int64_t next = cycle + 1;
    for (const auto &read : reads) {
      int64_t index = next - read - cas_latency;
      if (index >= 0 && index < 8) {
        const auto &burst = read_bursts.at(read);
        unsigned column = (burst.column & ~7u) | ((burst.column + index) & 7u);
        return word((burst.row << 11) | (burst.bank << 9) | column);
      }
    }
    return 0xbad00000u | static_cast<uint32_t>(next & 0xffff);
  }

 private:
  struct Burst {
    bool active = false;
    unsigned bank = 0, row = 0, column = 0;
    int64_t start = 0;
  };
  struct Entry {
    uint32_t data;
    uint32_t epoch;
  };

  static constexpr int64_t NEVER = -1000000;
  std::unordered_map<uint32_t, Entry> storage;
  bool open[4] = {false, false, false, false};
  unsigned open_row[4] = {0, 0, 0, 0};
  int64_t last_active[4] = {NEVER, NEVER, NEVER, NEVER};
  int64_t last_precharge[4] = {NEVER, NEVER, NEVER, NEVER};
  int64_t last_write_data[4] = {NEVER, NEVER, NEVER, NEVER};
  int64_t last_read[4] = {NEVER, NEVER, NEVER, NEVER};
  int64_t last_refresh = NEVER;
  int64_t last_mode = NEVER;
  int64_t last_column = NEVER;
  int64_t last_read_any = NEVER;
  int64_t power_up_nops = 0;
  bool first_command_seen = false;
  bool mode_set = false;
  bool refresh_late = false;
  int init_refreshes = 0;
  Burst write_burst;
  std::deque<int64_t> reads;
  std::unordered_map<int64_t, Burst> read_bursts;
  int64_t writes_stored = 0;
  int64_t last_write_command = NEVER;
  unsigned last_write_bank = 0;
  bool other_command = false;

  void flag(const std::string &tag, const std::string &text) {
    if (report)
      report("sdram." + tag, "memory cycle " + std::to_string(cycle) + ": " + text);
  }

  // A mask bit high keeps its byte lane as it was. A fully masked word is no
  // write at all, so it keeps its epoch too.
  void store(uint32_t address, uint32_t data, unsigned mask, int64_t now) {
    if (ignore_mask)
      mask = 0;
    if (mask != 0) {
      masked_words.push_back(address);
      if (mask != 0xf)
        flag("mask", "data mask " + std::to_string(mask) + " masks only part of a word");
    }
    if (mask == 0xf)
      return;
    if (writes_stored++ == dropped_write)
      return;
    uint32_t kept = 0;
    for (int lane = 0; lane < 4; lane++)
      if (mask >> lane & 1)
        kept |= 0xffu << (8 * lane);
    storage[address] = Entry{(word(address) & kept) | (data & ~kept), epoch};
    if (static_cast<int64_t>(address) > highest_written)
      highest_written = address;
    write_cycles.push_back(now);
  }

  int64_t latest_precharge() const {
    int64_t latest = NEVER;
    for (int bank = 0; bank < 4; bank++)
      latest = std::max(latest, last_precharge[bank]);
    return latest;
  }

  bool any_open() const { return open[0] || open[1] || open[2] || open[3]; }

  void precharge(unsigned bank, int64_t now) {
    if (open[bank]) {
      if (last_write_data[bank] > NEVER && last_write_data[bank] > last_active[bank])
        spacing("tWR", now - last_write_data[bank]);
      if (now < last_write_data[bank] + write_recovery)
        flag("tWR", "PRECHARGE " + std::to_string(now - last_write_data[bank]) +
                        " cycles after the last write data");
      if (now < last_read[bank] + 8)
        flag("read_cut", "PRECHARGE cuts a read burst short");
      if (write_burst.active && write_burst.bank == bank)
        flag("tWR", "PRECHARGE inside a write burst");
    }
    open[bank] = keep_open && open[bank];
    last_precharge[bank] = now;
  }

  void decode(unsigned command, const Pins &pins, int64_t now) {
    unsigned bank = pins.bank & 3;
    if (command != 0x4)
      other_command = true;
    switch (command) {
      case 0x2:  // PRECHARGE
        if (pins.address & 0x400)
          for (unsigned each = 0; each < 4; each++)
            precharge(each, now);
        else
          precharge(bank, now);
        break;

      case 0x3:  // ACTIVE
        if (!initialized)
          flag("init_order", "ACTIVE before initialization");
        if (open[bank])
          flag("active_open", "ACTIVE to bank " + std::to_string(bank) + " with a row open");
        if (last_precharge[bank] > NEVER)
          spacing("tRP", now - last_precharge[bank]);
        if (now < last_precharge[bank] + row_precharge)
          flag("tRP", "ACTIVE " + std::to_string(now - last_precharge[bank]) + " cycles after PRECHARGE");
        open[bank] = !forget_active;
        open_row[bank] = pins.address & 0x1fff;
        last_active[bank] = now;
        break;

      case 0x4:  // WRITE
      case 0x5:  // READ
        if (!initialized)
          flag("init_order", "READ or WRITE before initialization");
        if (!open[bank])
          flag("closed_row", "READ or WRITE to bank " + std::to_string(bank) + " with no open row");
        if (open[bank] && now - last_active[bank] < 64)
          spacing("tRCD", now - last_active[bank]);
        if (now < last_active[bank] + row_to_column)
          flag("tRCD", "READ or WRITE " + std::to_string(now - last_active[bank]) + " cycles after ACTIVE");
        if (pins.address & 0x400)
          flag("auto_precharge", "auto precharge is not used by this design");
        if (now < last_column + burst_spacing)
          flag("burst_cut", "READ or WRITE cuts the running burst short");
        if (command == 0x4) {
          if (now < last_read_any + cas_latency + 8)
            flag("turnaround", "WRITE while read data is still due");
          if (last_write_command > NEVER && !other_command && bank == last_write_bank)
            same_row_writes.push_back({now, now - last_write_command});
          last_write_command = now;
          last_write_bank = bank;
          other_command = false;
          write_burst = Burst{true, bank, open_row[bank], pins.address & 0x1ff, now};
          last_write_data[bank] = now + 7;
        } else {
          reads.push_back(now);
          read_bursts[now] = Burst{true, bank, open_row[bank], pins.address & 0x1ff, now};
          last_read[bank] = now;
          last_read_any = now;
        }
        last_column = now;
        break;

      case 0x1:  // REFRESH
        if (any_open())
          flag("refresh_open", "REFRESH with a row open");
        if (initialized && !tolerant)
          longest_refresh_gap = std::max(longest_refresh_gap, now - last_refresh);
        spacing("tRP", now - latest_precharge());
        if (now < latest_precharge() + row_precharge)
          flag("tRP", "REFRESH " + std::to_string(now - latest_precharge()) + " cycles after PRECHARGE");
        last_refresh = now;
        refresh_late = false;
        tolerant = false;
        if (!initialized)
          init_refreshes++;
        break;

      case 0x0:  // LOAD MODE
        if (any_open())
          flag("mode_open", "LOAD MODE with a row open");
        if (now < latest_precharge() + row_precharge)
          flag("tRP", "LOAD MODE " + std::to_string(now - latest_precharge()) + " cycles after PRECHARGE");
        if ((pins.address & 0x1fff) != mode_value || (pins.bank & 3) != 0) {
          char text[80];
          std::snprintf(text, sizeof text, "mode register value 0x%03x, bank %u", pins.address & 0x1fff,
                        pins.bank & 3);
          flag("mode", text);
        }
        last_mode = now;
        mode_set = true;
        break;

      default:
        flag("unsupported", "command " + std::to_string(command) + " is not used by this design");
        break;
    }
    if (mode_set && init_refreshes >= 2)
      initialized = true;
  }
};
