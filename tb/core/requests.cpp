// Register and receive events of a case
#include <algorithm>
#include <memory>
#include <sstream>

#include "bench.h"
#include "probes.h"

namespace {

int status_code(const std::string &name) {
  for (int status = OK; status <= UNKNOWN; status++)
    if (name == status_name(status)) return status;
  if (name == "NONE") return NO_ANSWER;
  throw std::runtime_error("unknown status '" + name + "'");
}

std::string describe_address(const uint8_t *mac, uint32_t ip) {
  return format("%02x:%02x:%02x:%02x:%02x:%02x %u.%u.%u.%u", mac[0], mac[1], mac[2], mac[3], mac[4], mac[5], ip >> 24,
                (ip >> 16) & 255, (ip >> 8) & 255, ip & 255);
}

}  // namespace

const std::vector<std::string> &Bench::request_event_kinds() {
  static const std::vector<std::string> kinds = {"request", "local_address", "rx_error", "long_request",
                                                 "lane_errors", "syncs", "engine_upset", "request_burst"};
  return kinds;
}

// Send one request as given and wait for its answer
Reply Bench::send_request(const std::vector<uint8_t> &payload, uint16_t sequence, double timeout_us,
                          int error_byte) {
  Reply reply;
  size_t first = phy.answers.size();
  phy.send_udp(phy.host_port, 5000, payload, false, error_byte);
  wait_for(
      [&] {
        for (size_t i = first; i < phy.answers.size(); i++)
          if (phy.answers[i].sequence == sequence) {
            reply.answer = phy.answers[i];
            reply.status = reply.answer.status;
            reply.data = reply.answer.data;
            reply.boot = reply.answer.boot;
            return true;
          }
        return false;
      },
      timeout_us);
  return reply;
}

// Actions of one event line by bin, or an exception when the line is malformed
std::vector<std::pair<int64_t, std::function<void()>>> Bench::request_event(const std::string &line) {
  std::vector<std::pair<int64_t, std::function<void()>>> actions;
  std::istringstream fields(line);
  std::string kind;
  long long bin = 0;
  fields >> kind >> bin;
  if (!fields) throw std::runtime_error("bench event '" + line + "' has no bin");

  // request BIN OPERATION ADDRESS DATA STATUS [ANSWER [MAGIC]]
  if (kind == "request") {
    std::string operation_text, address_text, data_text, status_text, answer_text = "-", magic_text = "5247";
    fields >> operation_text >> address_text >> data_text >> status_text;
    if (!fields) throw std::runtime_error("bench event '" + line + "' is not a full request");
    fields >> answer_text >> magic_text;
    int operation = operation_text == "read" ? 1 : operation_text == "write" ? 2 : std::stoi(operation_text);
    uint16_t address = uint16_t(std::stoul(address_text, nullptr, 16));
    uint32_t data = uint32_t(std::stoul(data_text, nullptr, 16));
    int status = status_code(status_text);
    bool check_answer = answer_text != "-";
    uint32_t answer = check_answer ? uint32_t(std::stoul(answer_text, nullptr, 16)) : 0;
    uint16_t magic = uint16_t(std::stoul(magic_text, nullptr, 16));
    actions.push_back({bin, [this, operation, address, data, status, check_answer, answer, magic] {
      uint16_t sequence = next_sequence();
      Reply reply = send_request(register_request(sequence, boot(), operation, address, data, magic), sequence, 40);

      // Any answer other than OK carries zero data
      bool data_ok = reply.status == NO_ANSWER || (check_answer ? reply.data == answer
                                                                : reply.status == OK || reply.data == 0);
      std::string wanted = check_answer ? format(" with 0x%08x", answer) : "";
      std::string what = operation == 1   ? format("read of 0x%04x", address)
                         : operation == 2 ? format("write of 0x%08x to 0x%04x", data, address)
                                          : format("operation %d at 0x%04x", operation, address);
      if (magic != 0x5247) what += format(" with magic 0x%04x", magic);
      tally.check(reply.status == status && data_ok && (reply.status == NO_ANSWER || reply.answer.address == address),
                  format("%s answered %s with 0x%08x, expected %s%s", what.c_str(), status_name(reply.status),
                         reply.data, status_name(status), wanted.c_str()));
    }});
    return actions;
  }

  // local_address BIN MAC_HIGH MAC_LOW IP: change the board's addresses, then put them back
  if (kind == "local_address") {
    std::string high_text, low_text, ip_text;
    fields >> high_text >> low_text >> ip_text;
    if (!fields) throw std::runtime_error("bench event '" + line + "' needs MAC_HIGH MAC_LOW IP");
    uint32_t high = uint32_t(std::stoul(high_text, nullptr, 16)), low = uint32_t(std::stoul(low_text, nullptr, 16));
    uint32_t ip = uint32_t(std::stoul(ip_text, nullptr, 16));
    actions.push_back({bin, [this, high, low, ip] { change_local_address(high, low, ip); }});
    return actions;
  }

  // rx_error BIN BYTE [led]: a read whose frame carries RX_ER on one byte gets no answer
  if (kind == "rx_error") {
    int byte = -1;
    std::string option;
    fields >> byte;
    if (!fields || byte < 0) throw std::runtime_error("bench event '" + line + "' needs a byte index");
    fields >> option;
    if (!option.empty() && option != "led") throw std::runtime_error("bench event '" + line + "' has an unknown option");
    bool watch_led = option == "led";
    actions.push_back({bin, [this, byte, watch_led] {
      uint16_t sequence = next_sequence();
      size_t first = phy.answers.size();
      ps_t queued = now_;
      phy.send_udp(phy.host_port, 5000, register_request(sequence, boot(), 1, 0x0000, 0), false, byte);
      int64_t first_byte = phy.last_frame_first, last_byte = phy.last_frame_last;

      // Watch LED 2 from the first line byte of the frame until 10 us after its last FCS byte
      ps_t started = -1, ended = -1, lit_at = -1;
      bool dark_at_start = false;
      wait_for(
          [&] {
            if (started < 0 && phy.bytes_driven() >= first_byte) {
              started = now_;
              dark_at_start = !(leds() & 4);
            }
            if (ended < 0 && phy.bytes_driven() >= last_byte) ended = now_;
            if (started >= 0 && lit_at < 0 && (leds() & 4)) lit_at = now_;
            return ended >= 0 && now_ - ended >= 10000000 && now_ - queued >= 20000000;
          },
          200);
      int status = NO_ANSWER;
      for (size_t i = first; i < phy.answers.size(); i++)
        if (phy.answers[i].sequence == sequence) status = phy.answers[i].status;
      tally.check(status == NO_ANSWER,
                  format("read with RX_ER on line byte %d got %s, expected no answer", byte, status_name(status)));

      // LED 2 lights for this frame alone
      if (watch_led) {
        std::string seen = ended < 0             ? "the frame did not leave the PHY within 200 us"
                           : !dark_at_start      ? "LED 2 already lit when the frame started"
                           : lit_at < 0          ? format("LED 2 still dark %.2f us after the last byte",
                                                          (now_ - ended) / 1e6)
                           : lit_at < ended      ? format("LED 2 lit %.3f us before the last byte",
                                                          (ended - lit_at) / 1e6)
                                                 : format("LED 2 lit %.3f us after the last byte",
                                                          (lit_at - ended) / 1e6);
        tally.check(ended >= 0 && dark_at_start && lit_at >= 0 && lit_at - ended <= 10000000,
                    format("frame with RX_ER on line byte %d: %s, expected dark at its start and lit within "
                           "10 us after its last byte", byte, seen.c_str()));
      }

      sequence = next_sequence();
      Reply reply = send_request(register_request(sequence, boot(), 1, 0x0000, 0), sequence, 20);
      tally.check(reply.status == OK && reply.data == 0x43505231,
                  format("next read of BOARD_ID answered %s with 0x%08x", status_name(reply.status), reply.data));
    }});
    return actions;
  }

  // long_request BIN BYTES [STATUS]: a read padded to a UDP payload of BYTES is answered as usual
  if (kind == "long_request") {
    int bytes = 0;
    std::string status_text = "OK";
    fields >> bytes;
    if (!fields || bytes < 16 || bytes > 1400) throw std::runtime_error("bench event '" + line + "' needs 16 to 1400 bytes");
    fields >> status_text;
    int status = status_code(status_text);
    actions.push_back({bin, [this, bytes, status] {
      uint16_t sequence = next_sequence();
      std::vector<uint8_t> payload = register_request(sequence, boot(), 1, 0x0000, 0);
      for (int i = 16; i < bytes; i++) payload.push_back(uint8_t(0xA5 ^ i));
      Reply reply = send_request(payload, sequence, 40);
      tally.check(reply.status == status && (status != OK || reply.data == 0x43505231),
                  format("read of BOARD_ID in a %d-byte UDP payload answered %s with 0x%08x, expected %s", bytes,
                         status_name(reply.status), reply.data, status_name(status)));
    }});
    return actions;
  }

  // lane_errors LANE BIN BIN RISE: LANE_ERRORS of the lane rises by RISE between the two bins
  if (kind == "lane_errors") {
    long long later = 0, rise = 0;
    int lane = int(bin);
    fields >> bin >> later >> rise;
    if (!fields || lane < 0 || lane > 31 || later <= bin) throw std::runtime_error("bench event '" + line + "' is malformed");
    auto before = std::make_shared<uint32_t>(0);
    auto readable = std::make_shared<bool>(false);
    uint16_t address = uint16_t(0x00B0 + lane);
    actions.push_back({bin, [this, address, before, readable] { *before = read(address, readable.get()); }});
    actions.push_back({later, [this, address, before, readable, lane, bin, later, rise] {
      bool ok = false;
      uint32_t after = read(address, &ok);
      tally.check(*readable && ok && int64_t(after) - int64_t(*before) == rise,
                  format("LANE_ERRORS of lane %d went from %u at bin %lld to %u at bin %lld, expected a rise of %lld",
                         lane, *before, bin, after, later, rise));
    }});
    return actions;
  }

  // syncs BIN SECTOR COUNT: addressed syncs sent to the sector by then
  if (kind == "syncs") {
    int sector = -1, count = -1;
    fields >> sector >> count;
    if (!fields || sector < 0 || sector > 15) throw std::runtime_error("bench event '" + line + "' is malformed");
    actions.push_back({bin, [this, sector, count, bin] {
      int sent = 0;
      for (const Command &command : decoder.commands) sent += command.opcode == 2 && command.sector == sector;
      tally.check(sent == count, format("%d addressed syncs sent to sector %d by bin %lld, expected %d", sent, sector,
                                        bin, count));
    }});
    return actions;
  }
  // engine_upset BIN OP ADDRESS DATA STATUS: upset the engine's held request while its store answers
  if (kind == "engine_upset") {
    std::string operation_text, address_text, data_text, status_text;
    fields >> operation_text >> address_text >> data_text >> status_text;
    if (!fields || (operation_text != "read" && operation_text != "write"))
      throw std::runtime_error("bench event '" + line + "' is not a full read or write");
    int operation = operation_text == "read" ? 1 : 2;
    uint16_t address = uint16_t(std::stoul(address_text, nullptr, 16));
    uint32_t data = uint32_t(std::stoul(data_text, nullptr, 16));
    int status = status_code(status_text);
    int state = address == 0x0031 ? 2 : address >= 0x2000 && address < 0x4000 ? 4 : 3;
    if (state == 3 && (address < 0x0060 || address > 0x00A6 || operation != 1))
      throw std::runtime_error("bench event '" + line + "' names no table, counter or rate counter access");
    actions.push_back({bin, [this, operation, address, data, status, state] {
      // A table write is upset in its data parity, a counter or rate counter read in its address parity
      uint16_t sequence = next_sequence();
      size_t first = phy.answers.size();
      phy.send_udp(phy.host_port, 5000, register_request(sequence, boot(), operation, address, data));
      bool waiting = wait_for([&] { return engine_request_state() == state; }, 20);
      if (waiting) upset_engine_request(state != 2);
      Reply reply;
      wait_for(
          [&] {
            for (size_t i = first; i < phy.answers.size(); i++)
              if (phy.answers[i].sequence == sequence) {
                reply.status = phy.answers[i].status;
                reply.data = phy.answers[i].data;
                return true;
              }
            return false;
          },
          40);
      tally.check(waiting && reply.status == status && (status == OK || reply.data == 0),
                  format("%s of 0x%04x upset in its held %s while the engine waits answered %s, expected %s",
                         operation == 1 ? "read" : "write", address, state == 2 ? "write" : "address",
                         status_name(reply.status), status_name(status)));
    }});
    return actions;
  }

  // request_burst BIN COUNT: reads back to back, the frames lost to a full receive FIFO light LED 2
  if (kind == "request_burst") {
    int count = 0;
    fields >> count;
    if (!fields || count < 2 || count > 64) throw std::runtime_error("bench event '" + line + "' needs 2 to 64 reads");
    actions.push_back({bin, [this, count] { request_burst(count); }});
    return actions;
  }
  throw std::runtime_error("unknown bench event '" + line + "'");
}

void Bench::request_burst(int count) {
  ReceiveWatch watch;
  std::string problem;
  if (!watch.find(problem)) {
    tally.check(false, "receive FIFO watch: " + problem);
    return;
  }
  bool dark_before = !(leds() & 4);

  // Queue every read on the line at once, so the frames follow each other at the minimum gap
  receive_watch = &watch;
  size_t first = phy.answers.size();
  std::vector<uint16_t> sequences;
  for (int i = 0; i < count; i++) {
    sequences.push_back(next_sequence());
    phy.send_udp(phy.host_port, 5000, register_request(sequences.back(), boot(), 1, 0x0000, 0));
  }
  log_at(now_, "PHY sends %d reads of BOARD_ID back to back, LED 2 %s", count, dark_before ? "dark" : "lit");
  ps_t started = now_;
  wait_for([&] { return !phy.busy(); }, 200);

  // Wait until every read is answered or none has been for 40 us, and note when LED 2 lights
  std::vector<int> status(count, NO_ANSWER);
  std::vector<uint32_t> data(count, 0);
  size_t scanned = first;
  int answered = 0;
  ps_t last_answer = now_, lit_at = -1;
  wait_for(
      [&] {
        if (lit_at < 0 && (leds() & 4)) lit_at = now_;
        for (; scanned < phy.answers.size(); scanned++)
          for (int i = 0; i < count; i++)
            if (phy.answers[scanned].sequence == sequences[i] && status[i] == NO_ANSWER) {
              status[i] = phy.answers[scanned].status;
              data[i] = phy.answers[scanned].data;
              answered++;
              last_answer = now_;
            }
        return answered == count || now_ - last_answer > 40000000;
      },
      1000);
  receive_watch = nullptr;
  log_at(now_, "request burst: receive FIFO refused %lld of %lld entries, %lld end entries, %lld whole frames",
         (long long)watch.refused, (long long)watch.offered, (long long)watch.ends_refused,
         (long long)watch.frames_refused);

  // Every answer is a good one, and the lost reads are those the FIFO refused
  std::string lost;
  bool answers_ok = true;
  for (int i = 0; i < count; i++) {
    if (status[i] == NO_ANSWER) lost += format(" %d", i + 1);
    else answers_ok &= status[i] == OK && data[i] == 0x43505231;
  }
  tally.check(answers_ok, format("%d of %d reads in the burst answered, every one OK with BOARD_ID", answered, count));
  tally.check(answered < count, format("reads lost to the full receive FIFO:%s", lost.empty() ? " none" : lost.c_str()));
  tally.check(dark_before && lit_at >= 0,
              lit_at >= 0 ? format("LED 2 lit %.2f us after the burst began%s", (lit_at - started) / 1e6,
                                   dark_before ? "" : ", but it was lit before the burst")
                          : format("LED 2 still dark %.2f us after the burst began", (now_ - started) / 1e6));
}

void Bench::change_local_address(uint32_t high, uint32_t low, uint32_t ip) {
  uint8_t old_mac[6];
  std::copy(phy.board_mac, phy.board_mac + 6, old_mac);
  uint32_t old_ip = phy.board_ip;
  uint32_t old_high = uint32_t(old_mac[0]) << 8 | old_mac[1];
  uint32_t old_low = uint32_t(old_mac[2]) << 24 | uint32_t(old_mac[3]) << 16 | uint32_t(old_mac[4]) << 8 | old_mac[5];
  log_at(now_, "moving the board from %s to %s", describe_address(old_mac, old_ip).c_str(),
         describe_address(std::vector<uint8_t>{uint8_t(high >> 8), uint8_t(high), uint8_t(low >> 24), uint8_t(low >> 16),
                                           uint8_t(low >> 8), uint8_t(low)}.data(), ip).c_str());

  // Write one register, taking the answer from the old address and later frames from the new one
  auto write_address = [this](uint16_t address, uint32_t value) {
    uint8_t mac[6];
    std::copy(phy.board_mac, phy.board_mac + 6, mac);
    uint32_t ip = phy.board_ip;
    if (address == 0x0100) {
      mac[0] = uint8_t(value >> 8);
      mac[1] = uint8_t(value);
    } else if (address == 0x0101) {
      for (int i = 0; i < 4; i++) mac[2 + i] = uint8_t(value >> (24 - 8 * i));
    } else {
      ip = value;
    }
    std::copy(mac, mac + 6, phy.other_mac);
    phy.other_ip = ip;
    phy.accept_other = true;
    uint16_t sequence = next_sequence();
    Reply reply = send_request(register_request(sequence, boot(), 2, address, value), sequence, 40);
    bool from_old = reply.status != NO_ANSWER && std::equal(phy.board_mac, phy.board_mac + 6, reply.answer.source_mac) &&
                    reply.answer.source_ip == phy.board_ip;
    tally.check(reply.status == OK && from_old,
                format("write 0x%08x to 0x%04x answered %s from %s, expected OK from the old address", value, address,
                       status_name(reply.status),
                       reply.status == NO_ANSWER ? "nowhere"
                                                 : describe_address(reply.answer.source_mac, reply.answer.source_ip).c_str()));
    std::copy(mac, mac + 6, phy.board_mac);
    phy.board_ip = ip;
    phy.accept_other = false;
  };

  // Read BOARD_ID at the board's address with one part of it replaced
  auto read_at = [this](const uint8_t *mac, uint32_t ip) {
    uint8_t keep_mac[6];
    std::copy(phy.board_mac, phy.board_mac + 6, keep_mac);
    uint32_t keep_ip = phy.board_ip;
    std::copy(mac, mac + 6, phy.board_mac);
    phy.board_ip = ip;
    uint16_t sequence = next_sequence();
    size_t first = phy.answers.size();
    phy.send_udp(phy.host_port, 5000, register_request(sequence, boot(), 1, 0x0000, 0));
    std::copy(keep_mac, keep_mac + 6, phy.board_mac);
    phy.board_ip = keep_ip;
    run_for(20);
    for (size_t i = first; i < phy.answers.size(); i++)
      if (phy.answers[i].sequence == sequence) return phy.answers[i].status;
    return int(NO_ANSWER);
  };

  write_address(0x0100, high);
  write_address(0x0101, low);
  write_address(0x0102, ip);
  bool ok = false;
  uint32_t id = read(0x0000, &ok);
  tally.check(ok && id == 0x43505231, format("BOARD_ID read at the new address (0x%08x)", id));
  int status = read_at(old_mac, phy.board_ip);
  tally.check(status == NO_ANSWER, format("read sent to the old MAC address got %s, expected no answer",
                                          status_name(status)));
  status = read_at(phy.board_mac, old_ip);
  tally.check(status == NO_ANSWER, format("read sent to the old IP address got %s, expected no answer",
                                          status_name(status)));
  int replies = phy.arp_replies;
  phy.send_arp_request();
  tally.check(wait_for([&] { return phy.arp_replies > replies; }, 20), "ARP request for the new LOCAL_IP answered");

  // Put the old address back
  write_address(0x0102, old_ip);
  write_address(0x0101, old_low);
  write_address(0x0100, old_high);
  id = read(0x0000, &ok);
  tally.check(ok && id == 0x43505231 && std::equal(old_mac, old_mac + 6, phy.board_mac) && phy.board_ip == old_ip,
              format("BOARD_ID read at the old address again (0x%08x)", id));
}
