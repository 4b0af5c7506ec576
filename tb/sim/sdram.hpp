#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <unordered_map>
#include <vector>

namespace tb {

// SDR SDRAM
// Two x16 parts side by side as one 32-bit memory of 4 banks, 8,192 rows and
// 512 columns. Commands are checked against the part's timing at 100 MHz
// (tRCD, tRP, tRAS, tRC, tRFC, tMRD, tWR and the refresh interval).
class Sdram {
 public:
  enum Command : uint8_t {
    LOAD_MODE = 0x0,
    REFRESH = 0x1,
    PRECHARGE = 0x2,
    ACTIVE = 0x3,
    WRITE = 0x4,
    READ = 0x5,
    TERMINATE = 0x6,
    NOP = 0x7,
  };

  struct Timing {
    int rcd = 2, rp = 2, ras = 5, rc = 7, rfc = 7, mrd = 2, wr = 2;
    int refresh_interval = 781;  // cycles, 64 ms over 8,192 rows
  };

  // Samples the pins at a rising edge of the part's clock
  void rising_edge(bool cke, uint8_t command, uint8_t bank, uint16_t address, uint8_t mask,
                   uint32_t dq_out, bool dq_drive);

  // The read beat that belongs to the last edge, CAS latency edges after its
  // READ, or nothing
  uint32_t dq_in() const { return dq_in_; }
  bool driving() const { return driving_; }

  // The controller was reset, so the memory waits for a new initialization
  void controller_reset();

  uint32_t word(uint32_t address) const;    // {bank, row, column}

  // Location of a trace word, whose address bits 8:0 are the column, 10:9
  // the bank and 23:11 the row
  static uint32_t place(uint32_t trace_word) {
    return (trace_word >> 9 & 3) << 22 | (trace_word >> 11) << 9 | (trace_word & 0x1FF);
  }
  void set_word(uint32_t address, uint32_t value) { memory_[address] = value; }
  size_t words_written() const { return memory_.size(); }

  std::vector<std::string> errors;
  uint64_t reads = 0, writes = 0, refreshes = 0;
  std::vector<uint32_t> masked_beats;   // locations written with the mask high
  uint64_t partial_masks = 0;           // beats that masked some byte lanes only

 private:
  void error(const std::string& text);
  void store(uint32_t address, uint8_t mask, uint32_t data);
  static uint32_t location(int bank, int row, int column) {
    return uint32_t(bank) << 22 | uint32_t(row) << 9 | uint32_t(column);
  }

  struct Bank {
    bool open = false;
    int row = 0;
    int64_t activated = -1000;
    int64_t precharged = -1000;
    int64_t last_write = -1000;
  };

  Timing timing_;
  std::array<Bank, 4> banks_;
  std::unordered_map<uint32_t, uint32_t> memory_;
  int64_t cycle_ = 0;
  int64_t mode_loaded_ = -1000;
  int64_t last_refresh_ = -1;
  bool mode_set_ = false;
  int cas_latency_ = 2;
  int burst_length_ = 1;

  struct Beat {
    int64_t edge;       // rising edge at which the controller samples it
    uint32_t address;
    bool read;
    int bank;
  };
  std::deque<Beat> beats_;
  uint32_t dq_in_ = 0;
  bool driving_ = false;
};

}  // namespace tb
