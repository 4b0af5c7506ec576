#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

// TEMPERATURE SENSOR ON THE SENSOR BUS
// Open-drain slave that answers a read of its address with a 16-bit code,
// most significant byte first, and takes written bytes as a pointer.
class TemperatureSensor {
 public:
  explicit TemperatureSensor(uint8_t address = 0x48) : address_(address) {}
  void set_hold(int64_t femtoseconds) { hold_ = femtoseconds; }

  // Holds the clock low this long after every fall, 0 for none
  void set_stretch(int64_t femtoseconds) { stretch_ = femtoseconds; }

  // A part that has latched up pulls the data line low whatever the bus does
  void set_stuck_low(bool stuck) { stuck_low_ = stuck; }

  // A part that has hung holds the clock line low until it is let go, and
  // then carries on from the bit it was in
  void set_clock_held(bool held) { clock_held_ = held; }
  bool clock_held() const { return clock_held_; }

  // A read cut in a byte or an acknowledge leaves the part driving the data
  // line until the clock pulses it is owed have come
  bool driving_low() const { return slave_low_ || stuck_low_; }

  // Line levels after the master's and the slave's pulls. The slave changes
  // its data a hold time after the clock falls, as a real part does.
  void update(bool master_scl_low, bool master_sda_low, int64_t now = 0);
  bool scl() const { return scl_; }
  bool sda() const { return sda_; }

  void set_code(int16_t code) { code_ = code; }
  int16_t code() const { return code_; }

  uint64_t reads = 0;
  uint64_t nacked = 0;
  std::vector<std::string> errors;

 private:
  enum State { IDLE, ADDRESS, ADDRESS_ACK, SEND, SEND_ACK, RECEIVE, RECEIVE_ACK, IGNORE };

  void update_on_fall();

  uint8_t address_;
  int16_t code_ = 0;
  bool scl_ = true;
  bool sda_ = true;
  bool slave_low_ = false;
  bool next_low_ = false;
  int64_t change_at_ = -1;
  int64_t hold_ = 300000000;   // femtoseconds
  int64_t stretch_ = 0;
  int64_t stretch_until_ = -1;
  bool stuck_low_ = false;
  bool clock_held_ = false;
  State state_ = IDLE;
  int bit_ = 0;
  uint8_t shift_ = 0;
  bool reading_ = false;
  int byte_ = 0;
};

}  // namespace tb
