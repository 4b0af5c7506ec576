#include "sim/sensor.hpp"

namespace tb {

void TemperatureSensor::update(bool master_scl_low, bool master_sda_low, int64_t now) {
  if (change_at_ >= 0 && now >= change_at_) {
    slave_low_ = next_low_;
    change_at_ = -1;
  }
  bool scl = !master_scl_low && now >= stretch_until_ && !clock_held_;
  bool sda = !master_sda_low && !slave_low_ && !stuck_low_;
  bool scl_rose = scl && !scl_;
  bool scl_fell = !scl && scl_;

  // START and STOP, data changing while the clock is high
  if (scl && scl_ && sda != sda_) {
    slave_low_ = false;
    sda = !master_sda_low && !stuck_low_;
    if (!sda) {
      state_ = ADDRESS;
      bit_ = 0;
      shift_ = 0;
    } else {
      state_ = IDLE;
    }
    scl_ = scl;
    sda_ = sda;
    return;
  }

  if (scl_rose) {
    switch (state_) {
      case ADDRESS:
      case RECEIVE:
        shift_ = uint8_t(shift_ << 1 | (sda ? 1 : 0));
        bit_++;
        break;
      case SEND_ACK:
        // Master ACK asks for another byte, NACK ends the read
        if (sda) {
          reads += byte_ >= 2;
          state_ = IGNORE;
        }
        break;
      default:
        break;
    }
  }

  if (scl_fell) {
    if (stretch_ > 0)
      stretch_until_ = now + stretch_;
    bool before = slave_low_;
    update_on_fall();
    if (hold_ > 0 && slave_low_ != before) {
      next_low_ = slave_low_;
      slave_low_ = before;
      change_at_ = now + hold_;
    }
  }

  scl_ = scl;
  sda_ = !master_sda_low && !slave_low_ && !stuck_low_;
}

void TemperatureSensor::update_on_fall() {
  {
    switch (state_) {
      case ADDRESS:
        if (bit_ == 8) {
          if ((shift_ >> 1) == address_) {
            reading_ = shift_ & 1;
            slave_low_ = true;
            state_ = ADDRESS_ACK;
          } else {
            nacked++;
            state_ = IGNORE;
          }
        }
        break;
      case ADDRESS_ACK:
        slave_low_ = false;
        bit_ = 0;
        byte_ = 0;
        shift_ = 0;
        if (reading_) {
          state_ = SEND;
          slave_low_ = !((uint16_t(code_) >> 15) & 1);
          bit_ = 1;
        } else {
          state_ = RECEIVE;
        }
        break;
      case SEND:
        if (bit_ == 8) {
          slave_low_ = false;
          state_ = SEND_ACK;
          byte_++;
        } else {
          int position = 15 - (byte_ * 8 + bit_);
          slave_low_ = position >= 0 ? !((uint16_t(code_) >> position) & 1) : false;
          bit_++;
        }
        break;
      case SEND_ACK:
        state_ = SEND;
        bit_ = 1;
        {
          int position = 15 - byte_ * 8;
          slave_low_ = position >= 0 ? !((uint16_t(code_) >> position) & 1) : false;
        }
        break;
      case RECEIVE:
        if (bit_ == 8) {
          slave_low_ = true;
          state_ = RECEIVE_ACK;
        }
        break;
      case RECEIVE_ACK:
        slave_low_ = false;
        bit_ = 0;
        shift_ = 0;
        state_ = RECEIVE;
        break;
      default:
        break;
    }
  }

}

}  // namespace tb
