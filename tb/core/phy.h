// RGMII PHY model
#pragma once
#include <deque>
#include <string>
#include <vector>

#include "common.h"

struct RegisterAnswer {
  uint16_t sequence = 0;
  uint16_t boot = 0;
  int status = 0;
  uint16_t address = 0;
  uint32_t data = 0;
  ps_t at = 0;
  std::vector<uint8_t> payload;
  uint8_t source_mac[6] = {};
  uint32_t source_ip = 0;
};

struct ListDatagram {
  uint32_t frame = 0;
  std::vector<uint64_t> words;
  ps_t at = 0;
  ps_t started = 0;
};

struct PauseReceived {
  int quanta = 0;
  ps_t at = 0;
};

class Phy {
 public:
  uint8_t host_mac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02};
  uint8_t board_mac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
  uint32_t host_ip = 0xC0A80101;
  uint32_t board_ip = 0xC0A8010A;
  uint16_t host_port = 6000;
  uint16_t list_port = 5002;

  // Source address also accepted while a change of LOCAL_MAC or LOCAL_IP executes
  bool accept_other = false;
  uint8_t other_mac[6] = {};
  uint32_t other_ip = 0;

  // Towards the board; error_byte counts from the first preamble byte and asserts RX_ER there
  void send_udp(uint16_t source_port, uint16_t destination_port, const std::vector<uint8_t> &payload,
                bool bad_fcs = false, int error_byte = -1);
  void send_arp_request();
  void send_pause(int quanta);
  void send_frame(std::vector<uint8_t> frame, bool bad_fcs = false, int error_byte = -1);
  void drive(uint8_t &rxd_rise, uint8_t &rxd_fall, uint8_t &ctl_rise, uint8_t &ctl_fall, ps_t now = 0);
  bool busy() const { return !line_.empty(); }

  // Line bytes driven so far, and the counts at the first and the last byte of the last frame queued
  int64_t bytes_driven() const { return bytes_driven_; }
  int64_t last_frame_first = 0;
  int64_t last_frame_last = 0;
  void flush_line() {
    line_.clear();
    pause_ends_.clear();
    bytes_queued_ = bytes_driven_;
  }

  // From the board
  void sample(int txd_rise, int txd_fall, int ctl_rise, int ctl_fall, ps_t now);
  void decode_frame(const std::vector<uint8_t> &bytes, ps_t now);

  // A frame in progress at a sys_clk reset that ends inside this span is cut, not decoded
  ps_t cut_from = -1;
  ps_t cut_until = -1;
  int frames_cut = 0;

  std::vector<RegisterAnswer> answers;
  std::vector<ListDatagram> datagrams;
  std::vector<PauseReceived> pauses;
  std::vector<std::string> errors;
  int arp_replies = 0;
  int frames_received = 0;
  int frames_sent = 0;

 private:
  // Bytes on the line, -1 between frames, with RX_ER in bit 8
  std::deque<int> line_;
  std::deque<std::pair<int64_t, int>> pause_ends_;
  int64_t bytes_queued_ = 0;
  int64_t bytes_driven_ = 0;
  std::vector<uint8_t> frame_;
  ps_t frame_start_ = 0;
  bool in_frame_ = false;
  bool frame_error_ = false;
};

// Build a 16-byte register request
std::vector<uint8_t> register_request(uint16_t sequence, uint16_t boot, int operation, uint16_t address,
                                      uint32_t data, uint16_t magic = 0x5247);
