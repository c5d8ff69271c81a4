// RGMII PHY model
#include "phy.h"

#include "codes.h"

namespace {

void put16(std::vector<uint8_t> &bytes, uint32_t value) {
  bytes.push_back(uint8_t(value >> 8));
  bytes.push_back(uint8_t(value));
}

void put32(std::vector<uint8_t> &bytes, uint32_t value) {
  put16(bytes, value >> 16);
  put16(bytes, value & 0xFFFF);
}

uint32_t get16(const uint8_t *p) { return (p[0] << 8) | p[1]; }
uint32_t get32(const uint8_t *p) { return (get16(p) << 16) | get16(p + 2); }

std::string mac_text(const uint8_t *mac) {
  return format("%02x:%02x:%02x:%02x:%02x:%02x", mac[0], mac[1], mac[2], mac[3], mac[4], mac[5]);
}

}  // namespace

std::vector<uint8_t> register_request(uint16_t sequence, uint16_t boot, int operation, uint16_t address,
                                      uint32_t data, uint16_t magic) {
  std::vector<uint8_t> payload;
  put16(payload, magic);
  put16(payload, sequence);
  put16(payload, boot);
  payload.push_back(uint8_t(operation));
  payload.push_back(0);
  put16(payload, address);
  put16(payload, 0);
  put32(payload, data);
  return payload;
}

void Phy::send_frame(std::vector<uint8_t> frame, bool bad_fcs, int error_byte) {
  while (frame.size() < 60) frame.push_back(0);
  uint32_t fcs = codes::crc32_ethernet(frame.data(), frame.size());
  if (bad_fcs) fcs ^= 1;
  for (int i = 0; i < 4; i++) frame.push_back(uint8_t(fcs >> (8 * i)));

  for (int i = 0; i < 7; i++) line_.push_back(0x55);
  line_.push_back(0xD5);
  for (uint8_t byte : frame) line_.push_back(byte);
  if (error_byte >= 0 && error_byte < 8 + int(frame.size())) line_[line_.size() - 8 - frame.size() + error_byte] |= 0x100;
  last_frame_first = bytes_queued_ + 1;
  bytes_queued_ += 8 + int64_t(frame.size());
  last_frame_last = bytes_queued_;
  for (int i = 0; i < 12; i++) line_.push_back(-1);
  bytes_queued_ += 12;
  frames_sent++;
}

void Phy::send_pause(int quanta) {
  // MAC control frame to the reserved multicast address, opcode 1
  std::vector<uint8_t> frame = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01};
  frame.insert(frame.end(), host_mac, host_mac + 6);
  put16(frame, 0x8808);
  put16(frame, 0x0001);
  put16(frame, uint32_t(quanta & 0xFFFF));
  send_frame(frame);
  pause_ends_.push_back({bytes_queued_ - 12, quanta});
}

void Phy::send_udp(uint16_t source_port, uint16_t destination_port, const std::vector<uint8_t> &payload,
                   bool bad_fcs, int error_byte) {
  std::vector<uint8_t> frame(board_mac, board_mac + 6);
  frame.insert(frame.end(), host_mac, host_mac + 6);
  put16(frame, 0x0800);

  // IPv4 header
  size_t ip_start = frame.size();
  frame.push_back(0x45);
  frame.push_back(0);
  put16(frame, uint32_t(20 + 8 + payload.size()));
  put16(frame, uint32_t(frames_sent & 0xFFFF));
  put16(frame, 0x4000);
  frame.push_back(64);
  frame.push_back(17);
  put16(frame, 0);
  put32(frame, host_ip);
  put32(frame, board_ip);
  uint16_t checksum = codes::ip_checksum(frame.data() + ip_start, 20);
  frame[ip_start + 10] = uint8_t(checksum >> 8);
  frame[ip_start + 11] = uint8_t(checksum);

  // UDP header with a zero checksum
  put16(frame, source_port);
  put16(frame, destination_port);
  put16(frame, uint32_t(8 + payload.size()));
  put16(frame, 0);
  frame.insert(frame.end(), payload.begin(), payload.end());
  send_frame(frame, bad_fcs, error_byte);
}

void Phy::send_arp_request() {
  std::vector<uint8_t> frame(6, 0xFF);
  frame.insert(frame.end(), host_mac, host_mac + 6);
  put16(frame, 0x0806);
  put16(frame, 1);
  put16(frame, 0x0800);
  frame.push_back(6);
  frame.push_back(4);
  put16(frame, 1);
  frame.insert(frame.end(), host_mac, host_mac + 6);
  put32(frame, host_ip);
  for (int i = 0; i < 6; i++) frame.push_back(0);
  put32(frame, board_ip);
  send_frame(frame);
}

void Phy::drive(uint8_t &rxd_rise, uint8_t &rxd_fall, uint8_t &ctl_rise, uint8_t &ctl_fall, ps_t now) {
  int byte = -1;
  if (!line_.empty()) {
    byte = line_.front();
    line_.pop_front();
    bytes_driven_++;
  }

  // A PAUSE counts as received once its last FCS byte is on the line
  if (!pause_ends_.empty() && bytes_driven_ >= pause_ends_.front().first) {
    pauses.push_back({pause_ends_.front().second, now});
    pause_ends_.pop_front();
  }
  if (byte < 0) {
    rxd_rise = rxd_fall = 0;
    ctl_rise = ctl_fall = 0;
  } else {
    rxd_rise = byte & 15;
    rxd_fall = (byte >> 4) & 15;
    ctl_rise = 1;
    ctl_fall = (byte & 0x100) ? 0 : 1;
  }
}

void Phy::sample(int txd_rise, int txd_fall, int ctl_rise, int ctl_fall, ps_t now) {
  bool enable = ctl_rise;
  bool error = ctl_rise ^ ctl_fall;
  if (enable) {
    if (!in_frame_) frame_start_ = now;
    in_frame_ = true;
    frame_.push_back(uint8_t((txd_rise & 15) | ((txd_fall & 15) << 4)));
    if (error) frame_error_ = true;
    return;
  }
  if (!in_frame_) return;
  in_frame_ = false;
  if (frame_error_) errors.push_back(format("%.3f us: transmit error asserted in a frame", now / 1e6));
  frame_error_ = false;
  if (frame_start_ < cut_from && now >= cut_from && now <= cut_until) {
    frames_cut++;
    log_at(now, "PHY: frame of %zu bytes cut by the sys_clk reset", frame_.size());
  } else {
    decode_frame(frame_, now);
  }
  frame_.clear();
}

void Phy::decode_frame(const std::vector<uint8_t> &bytes, ps_t now) {
  frames_received++;
  std::string where = format("%.3f us: frame %d", now / 1e6, frames_received);

  // Preamble and start of frame
  if (bytes.size() < 8) {
    errors.push_back(where + format(": only %zu bytes", bytes.size()));
    return;
  }
  for (int i = 0; i < 7; i++) {
    if (bytes[i] != 0x55) {
      errors.push_back(where + format(": preamble byte %d is 0x%02x", i, bytes[i]));
      return;
    }
  }
  if (bytes[7] != 0xD5) {
    errors.push_back(where + format(": SFD is 0x%02x", bytes[7]));
    return;
  }

  // Length and FCS
  std::vector<uint8_t> frame(bytes.begin() + 8, bytes.end());
  if (frame.size() < 64) {
    errors.push_back(where + format(": runt of %zu bytes", frame.size()));
    return;
  }
  size_t body = frame.size() - 4;
  uint32_t fcs = frame[body] | (frame[body + 1] << 8) | (frame[body + 2] << 16) | (uint32_t(frame[body + 3]) << 24);
  if (codes::crc32_ethernet(frame.data(), body) != fcs) {
    errors.push_back(where + ": FCS error");
    return;
  }
  const uint8_t *p = frame.data();
  if (!std::equal(host_mac, host_mac + 6, p) && !std::equal(p, p + 6, std::vector<uint8_t>(6, 0xFF).begin())) {
    errors.push_back(where + ": destination " + mac_text(p));
    return;
  }
  if (!std::equal(board_mac, board_mac + 6, p + 6) && !(accept_other && std::equal(other_mac, other_mac + 6, p + 6))) {
    errors.push_back(where + ": source " + mac_text(p + 6));
    return;
  }
  uint32_t type = get16(p + 12);

  // ARP reply
  if (type == 0x0806) {
    const uint8_t *arp = p + 14;
    bool ok = get16(arp) == 1 && get16(arp + 2) == 0x0800 && arp[4] == 6 && arp[5] == 4 && get16(arp + 6) == 2 &&
              std::equal(board_mac, board_mac + 6, arp + 8) && get32(arp + 14) == board_ip &&
              std::equal(host_mac, host_mac + 6, arp + 18) && get32(arp + 24) == host_ip;
    if (ok) arp_replies++;
    else errors.push_back(where + ": malformed ARP reply");
    return;
  }
  if (type != 0x0800) {
    errors.push_back(where + format(": ethertype 0x%04x", type));
    return;
  }

  // IPv4 header
  const uint8_t *ip = p + 14;
  uint32_t total = get16(ip + 2);
  if (ip[0] != 0x45 || codes::ip_checksum(ip, 20) != 0 || (get16(ip + 6) & 0xBFFF) != 0 || ip[8] != 64 ||
      ip[9] != 17 || 14 + total > body) {
    errors.push_back(where + format(": bad IPv4 header (version %02x, checksum %s, flags %04x, TTL %d, "
                                    "protocol %d, length %u)",
                                    ip[0], codes::ip_checksum(ip, 20) ? "wrong" : "ok", get16(ip + 6), ip[8],
                                    ip[9], total));
    return;
  }
  bool from_board = get32(ip + 12) == board_ip || (accept_other && get32(ip + 12) == other_ip);
  if (!from_board || get32(ip + 16) != host_ip) {
    errors.push_back(where + format(": addresses %08x to %08x", get32(ip + 12), get32(ip + 16)));
    return;
  }

  // UDP header
  const uint8_t *udp = ip + 20;
  uint32_t source = get16(udp), destination = get16(udp + 2), length = get16(udp + 4);
  if (length != total - 20 || length < 8) {
    errors.push_back(where + format(": UDP length %u in an IP datagram of %u", length, total));
    return;
  }
  const uint8_t *payload = udp + 8;
  size_t payload_length = length - 8;

  if (source == 5000 && destination == host_port) {
    if (payload_length != 16 || get16(payload) != 0x5247) {
      errors.push_back(where + format(": register answer of %zu bytes, magic %04x", payload_length,
                                      get16(payload)));
      return;
    }
    RegisterAnswer answer;
    answer.sequence = uint16_t(get16(payload + 2));
    answer.boot = uint16_t(get16(payload + 4));
    answer.status = payload[6];
    answer.address = uint16_t(get16(payload + 8));
    answer.data = get32(payload + 12);
    answer.at = now;
    answer.payload.assign(payload, payload + 16);
    std::copy(p + 6, p + 12, answer.source_mac);
    answer.source_ip = get32(ip + 12);
    answers.push_back(answer);
    return;
  }

  if (source == 5001 && destination == list_port) {
    if (get16(udp + 6) != 0) errors.push_back(where + ": list-mode UDP checksum is not zero");
    uint32_t count = payload_length >= 8 ? get16(payload + 2) : 0;
    if (payload_length < 16 || get16(payload) != 0x4C4D || count < 1 || count > 182 ||
        payload_length != 8 + 8 * count) {
      errors.push_back(where + format(": list-mode datagram of %zu bytes, magic %04x, count %u", payload_length,
                                      payload_length >= 2 ? get16(payload) : 0, count));
      return;
    }
    ListDatagram datagram;
    datagram.frame = get32(payload + 4);
    datagram.at = now;
    datagram.started = frame_start_;
    for (uint32_t i = 0; i < count; i++)
      datagram.words.push_back((uint64_t(get32(payload + 8 + 8 * i)) << 32) | get32(payload + 12 + 8 * i));
    datagrams.push_back(datagram);
    return;
  }
  errors.push_back(where + format(": UDP from port %u to %u", source, destination));
}
