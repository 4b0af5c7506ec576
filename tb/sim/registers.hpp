#pragma once

#include <cstdint>

namespace tb {
namespace registers {

// GLOBAL (0x0000)
constexpr uint16_t IDENTIFICATION = 0x0000;
constexpr uint32_t IDENTIFICATION_VALUE = 0x44504434;
constexpr uint16_t VERSION = 0x0001;
constexpr uint16_t GLOBAL_CONTROL = 0x0002;
constexpr uint32_t HOLD_FABRIC = 1u << 1;
constexpr uint32_t HOLD_OBSERVATION = 1u << 2;
constexpr uint32_t HOLD_MEMORY = 1u << 3;
constexpr uint16_t GLOBAL_STATUS = 0x0003;
constexpr uint16_t MONITOR_TRIPS = 0x0004;
constexpr uint16_t DATAPATH_RELEASES = 0x0005;
constexpr uint16_t TRACE_COLLISIONS = 0x0006;
constexpr uint16_t table_collisions(int path) { return uint16_t(0x0010 + path); }
constexpr uint16_t BANK_COLLISIONS = 0x0014;
constexpr uint16_t late_expansions(int path) { return uint16_t(0x0020 + path); }

// SCHEDULER (0x0100)
constexpr uint16_t RUN = 0x0100;
constexpr uint16_t SCHEDULE_STATUS = 0x0101;
constexpr uint32_t SCHEDULE_ENTRY_BROKE_RULES = 1u << 16;
constexpr uint32_t SCHEDULE_CROSSING_BUSY = 1u << 17;
constexpr uint32_t SCHEDULE_TABLE_COLLISION = 1u << 18;
constexpr uint16_t SCHEDULE_LENGTH = 0x0102;
constexpr uint16_t AMPLIFIER_DELTA = 0x0103;
constexpr uint16_t SWITCH_DELTA = 0x0104;
constexpr uint16_t SELECT_DELTA = 0x0105;
constexpr uint16_t SLOT_COUNT = 0x0106;
constexpr uint16_t entry_timing(int entry) { return uint16_t(0x0180 + 2 * entry); }
constexpr uint16_t entry_control(int entry) { return uint16_t(0x0181 + 2 * entry); }
constexpr uint32_t timing_word(int units, int length) { return uint32_t(units) | uint32_t(length) << 16; }
constexpr uint32_t control_word(int power, int enable, bool observe, int observe_path, bool transmit) {
  return uint32_t(power) | uint32_t(enable) << 8 | uint32_t(observe) << 12 | uint32_t(observe_path) << 13 |
         uint32_t(transmit) << 16;
}

// BANK (0x0200)
constexpr uint16_t staging_i(int word) { return uint16_t(0x0200 + word); }
constexpr uint16_t staging_q(int word) { return uint16_t(0x0210 + word); }
constexpr uint16_t LOAD = 0x0220;
constexpr uint32_t load_command(int path, int set) { return uint32_t(path) << 8 | uint32_t(set); }
constexpr uint16_t BANK_STATUS = 0x0221;
constexpr uint32_t LOAD_BUSY = 1u << 0;
constexpr uint16_t TEMPERATURE = 0x0222;
constexpr uint32_t TEMPERATURE_OVERRIDE = 1u << 8;
constexpr uint16_t COUNTER_HOST_PREEMPT = 0x0230;
constexpr uint16_t COUNTER_PENDING_WITHDRAWN = 0x0231;
constexpr uint16_t COUNTER_WRITEBACK_DROPPED = 0x0232;
constexpr uint16_t COUNTER_STALE_GENERATION = 0x0233;
constexpr uint16_t COUNTER_WRITEBACK_DEFERRED = 0x0234;
constexpr uint16_t COUNTER_LOAD_DEFERRED = 0x0235;
constexpr uint16_t COUNTER_LATE_EXPANSION = 0x0236;
constexpr uint16_t set_state(int path, int set) { return uint16_t(0x0280 + path * 32 + set); }

// TRACKER (0x0300)
constexpr uint16_t TRACKER_ENABLE = 0x0300;
constexpr uint16_t FORGETTING = 0x0301;
constexpr uint16_t REGULARIZATION = 0x0302;
constexpr uint16_t SOLVE_INTERVAL = 0x0303;
constexpr uint16_t CAPTURE_DELAY = 0x0304;
constexpr uint16_t TRACKER_STATUS = 0x0305;
constexpr uint16_t LAST_BLOCK = 0x0306;
constexpr uint16_t BLOCKS_MERGED = 0x0310;
constexpr uint16_t SOLVES_STARTED = 0x0311;
constexpr uint16_t WRITEBACKS_SENT = 0x0312;
constexpr uint16_t COUNTER_SOLVE_DROPPED = 0x0313;
constexpr uint16_t COUNTER_SOLVE_ERROR = 0x0314;
constexpr uint16_t COUNTER_TRACKER_STALE = 0x0317;
constexpr uint16_t COUNTER_BLOCK_DISCARDED = 0x0318;
constexpr uint16_t COUNTER_HISTORY_RECOVERED = 0x0319;
constexpr uint16_t CAPTURES_GIVEN_UP = 0x031a;
constexpr uint16_t HISTORY_READ = 0x0320;
constexpr uint16_t HISTORY_LOW = 0x0321;
constexpr uint16_t HISTORY_HIGH = 0x0322;
constexpr uint16_t HISTORY_EXPONENT = 0x0323;

// TRANSMIT (0x0400)
constexpr uint16_t occupancy(int path) { return uint16_t(0x0400 + path); }
constexpr uint16_t transmit_errors(int path) { return uint16_t(0x0404 + path); }
constexpr uint16_t TRANSMIT_CLEAR = 0x0408;
constexpr uint16_t TRANSMIT_TIMING = 0x0409;
constexpr uint16_t TRANSMIT_DROPS = 0x040a;

// OBSERVATION (0x0500)
constexpr uint16_t OBSERVATION_CONTROL = 0x0500;
constexpr uint16_t OBSERVATION_STATUS = 0x0501;
constexpr uint16_t OBSERVATION_ERRORS = 0x0502;
constexpr uint16_t OBSERVATION_CAPTURE = 0x0503;
constexpr uint16_t OBSERVATION_MISSED = 0x0504;

// TRACE (0x0600)
constexpr uint16_t TRACE_CONTROL = 0x0600;
constexpr uint16_t TRACE_STATUS = 0x0601;
constexpr uint16_t TRACE_WORDS = 0x0602;
constexpr uint16_t TRACE_READBACK_START = 0x0604;
constexpr uint16_t TRACE_READBACK_COUNT = 0x0605;
constexpr uint16_t TRACE_LOST = 0x0603;
constexpr uint16_t TRACE_BLOCK_LIMIT = 0x0606;
constexpr uint16_t TRACE_TRIGGER = 0x0608;
constexpr uint32_t TRIGGER_ARM = 1u << 31;
constexpr uint16_t TRACE_POST_BLOCKS = 0x0609;
constexpr uint16_t TRACE_TRIGGER_STATUS = 0x060a;
constexpr uint32_t TRIGGER_ARMED = 1u << 0;
constexpr uint32_t TRIGGER_FIRED = 1u << 1;
constexpr uint32_t TRIGGER_DISARMED = 1u << 2;
constexpr uint16_t TRACE_LATCH_SLOT = 0x060b;
constexpr uint16_t TRACE_LATCH_CYCLE = 0x060c;

// SENSOR (0x0700)
constexpr uint16_t SENSOR_CONTROL = 0x0700;
constexpr uint16_t SENSOR_INTERVAL = 0x0701;
constexpr uint16_t SENSOR_BASE = 0x0702;
constexpr uint16_t SENSOR_SCALE = 0x0703;
constexpr uint16_t SENSOR_NACKS = 0x0704;
constexpr uint16_t SENSOR_LAST_CODE = 0x0705;
constexpr uint16_t SENSOR_TEMPERATURE = 0x0706;
constexpr uint32_t SENSOR_CODE_VALID = 1u << 7;
constexpr uint32_t SENSOR_LINE_HELD = 1u << 8;
constexpr uint16_t SENSOR_RECOVERIES = 0x0707;
constexpr uint16_t SENSOR_TIMEOUTS = 0x0708;
constexpr uint32_t SENSOR_STALE = 1u << 16;

// AUXILIARY (0x8000)
constexpr uint16_t waveform(int path, int index) { return uint16_t(0x8000 + 0x800 * path + index); }
constexpr uint16_t SOURCE_COLLISIONS = 0xa000;

}  // namespace registers
}  // namespace tb
