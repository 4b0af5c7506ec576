#include "sdram.hpp"

#include <cstdio>

namespace tb {

void Sdram::error(const std::string& text) {
  if (errors.size() < 32) {
    char prefix[48];
    std::snprintf(prefix, sizeof prefix, "memory cycle %lld: ", (long long)cycle_);
    errors.push_back(prefix + text);
  }
}

void Sdram::controller_reset() {
  mode_set_ = false;
  last_refresh_ = -1;
  beats_.clear();
  for (Bank& bank : banks_)
    bank.open = false;
}

// A mask bit high keeps its byte lane. The ring capture's pad masks all four.
void Sdram::store(uint32_t address, uint8_t mask, uint32_t data) {
  uint32_t keep = 0;
  for (int byte = 0; byte < 4; byte++)
    if (mask >> byte & 1)
      keep |= 0xFFu << (8 * byte);
  if (mask != 0)
    masked_beats.push_back(address);
  if (mask != 0 && (mask & 0xF) != 0xF)
    partial_masks++;
  memory_[address] = (word(address) & keep) | (data & ~keep);
}

uint32_t Sdram::word(uint32_t address) const {
  auto found = memory_.find(address);
  return found == memory_.end() ? 0 : found->second;
}

void Sdram::rising_edge(bool cke, uint8_t command, uint8_t bank_index, uint16_t address,
                        uint8_t mask, uint32_t dq_out, bool dq_drive) {
  cycle_++;
  driving_ = false;
  if (!cke)
    return;

  // Write beats take the bus at this edge, and a read beat belongs to it
  while (!beats_.empty() && beats_.front().edge <= cycle_) {
    Beat beat = beats_.front();
    beats_.pop_front();
    if (beat.edge < cycle_)
      continue;
    if (beat.read) {
      if (dq_drive)
        error("controller drives the data bus during read data");
      dq_in_ = word(beat.address);
      driving_ = true;
      continue;
    }
    if (!dq_drive)
      error("write data not driven");
    store(beat.address, mask, dq_out);
    banks_[beat.bank].last_write = cycle_;
  }

  Bank& bank = banks_[bank_index & 3];
  bool chip_select = !(command & 0x8);
  uint8_t code = command & 0x7;
  if (chip_select && code != NOP) {
    if (cycle_ - mode_loaded_ < timing_.mrd)
      error("command within tMRD of the mode register load");
    if (!mode_set_ && code != LOAD_MODE && code != PRECHARGE && code != REFRESH)
      error("access before the mode register is loaded");
  }

  if (chip_select) {
    switch (code) {
      case LOAD_MODE:
        for (const Bank& each : banks_)
          if (each.open)
            error("mode register load with a bank open");
        burst_length_ = 1 << (address & 0x7);
        if ((address & 0x7) > 3)
          error("unsupported burst length");
        cas_latency_ = (address >> 4) & 0x7;
        if (cas_latency_ != 2 && cas_latency_ != 3)
          error("unsupported CAS latency");
        if (address & 0x200)
          burst_length_ = 1;   // single-location writes
        mode_set_ = true;
        mode_loaded_ = cycle_;
        break;
      case REFRESH:
        for (const Bank& each : banks_) {
          if (each.open)
            error("refresh with a bank open");
          if (cycle_ - each.precharged < timing_.rp)
            error("refresh within tRP of a precharge");
        }
        if (last_refresh_ >= 0 && cycle_ - last_refresh_ < timing_.rfc)
          error("refresh within tRFC of the last refresh");
        last_refresh_ = cycle_;
        refreshes++;
        break;
      case PRECHARGE: {
        for (int index = 0; index < 4; index++) {
          if (!(address & 0x400) && index != (bank_index & 3))
            continue;
          Bank& target = banks_[index];
          if (target.open && cycle_ - target.activated < timing_.ras)
            error("precharge within tRAS of the activate");
          if (target.open && cycle_ - target.last_write < timing_.wr)
            error("precharge within tWR of the last write");
          target.open = false;
          target.precharged = cycle_;
        }
        break;
      }
      case ACTIVE:
        if (bank.open)
          error("activate of an open bank");
        if (cycle_ - bank.precharged < timing_.rp)
          error("activate within tRP of the precharge");
        if (cycle_ - bank.activated < timing_.rc)
          error("activate within tRC of the last activate");
        if (last_refresh_ >= 0 && cycle_ - last_refresh_ < timing_.rfc)
          error("activate within tRFC of a refresh");
        bank.open = true;
        bank.row = address & 0x1FFF;
        bank.activated = cycle_;
        break;
      case READ:
      case WRITE: {
        if (!bank.open) {
          error("read or write of a closed bank");
          break;
        }
        if (cycle_ - bank.activated < timing_.rcd)
          error("read or write within tRCD of the activate");
        // A new command cuts a burst in progress
        beats_.clear();
        int beats = code == WRITE && burst_length_ == 1 ? 1 : burst_length_;
        int column = address & 0x1FF;
        for (int beat = 0; beat < beats; beat++) {
          int burst_column = (column & ~(burst_length_ - 1)) | ((column + beat) & (burst_length_ - 1));
          uint32_t place = location(bank_index & 3, bank.row, burst_column);
          if (code == READ)
            beats_.push_back({cycle_ + cas_latency_ + beat, place, true, bank_index & 3});
          else
            beats_.push_back({cycle_ + beat, place, false, bank_index & 3});
        }
        code == READ ? reads++ : writes++;
        if (code == WRITE) {
          // The write command's own beat is taken at this edge
          Beat first = beats_.front();
          beats_.pop_front();
          if (!dq_drive)
            error("write data not driven");
          store(first.address, mask, dq_out);
          bank.last_write = cycle_;
        }
        if (address & 0x400) {
          bank.open = false;
          bank.precharged = cycle_ + beats + (code == WRITE ? timing_.wr : 0);
        }
        break;
      }
      case TERMINATE:
        beats_.clear();
        break;
      default:
        break;
    }
  }

  // Two intervals are allowed, because a controller may postpone one refresh
  if (mode_set_ && last_refresh_ >= 0 && cycle_ - last_refresh_ > timing_.refresh_interval * 2) {
    error("refresh interval exceeded");
    last_refresh_ = cycle_;
  }
}

}  // namespace tb
