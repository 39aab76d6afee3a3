// =============================================================================
// tb_packer.cpp : splice packer test against a byte-stream model
// =============================================================================

#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vpacker.h"
#include "verilated.h"

#if !defined(PK_HDR_DEPTH) || !defined(PK_PAY_DEPTH)
#error "PK_HDR_DEPTH and PK_PAY_DEPTH must be taken from switch_pkg"
#endif

namespace {

// -----------------------------------------------------------------------------
// Settings
// -----------------------------------------------------------------------------
constexpr int kHeaderDepth  = PK_HDR_DEPTH;
constexpr int kPayloadDepth = PK_PAY_DEPTH;
constexpr int kMaxFrame     = 1522;
constexpr int kStallLimit   = 20000;   // cycles without progress
constexpr int kQuietCycles  = 300;     // idle check after the last copy
constexpr int kPrintLimit   = 25;      // failure lines printed a run

std::mt19937_64 rng;

int uniform(int low, int high) {
  return std::uniform_int_distribution<int>(low, high)(rng);
}

bool chance(double p) {
  return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p;
}

double uniform_real(double low, double high) {
  return std::uniform_real_distribution<double>(low, high)(rng);
}

std::string format(const char* fmt, ...) {
  char text[512];
  va_list args;
  va_start(args, fmt);
  vsnprintf(text, sizeof text, fmt, args);
  va_end(args);
  return text;
}

// -----------------------------------------------------------------------------
// Beats, copies and words
// -----------------------------------------------------------------------------
struct Beat {
  std::array<uint8_t, 16> data{};
  int first = 0;
  int last = 15;
  bool empty = false;
  bool eoc = false;
  bool err = false;
};

struct Copy {
  std::string kind;
  int offset = 0;     // O, first header byte of the headroom cell
  int start = 0;      // S, first payload byte of the frame
  int length = 0;     // payload bytes asked for, before a marker cuts them
  std::vector<Beat> header;
  std::vector<Beat> payload;
  std::vector<uint8_t> bytes;
  bool bad = false;
};

struct Word {
  uint32_t data = 0;
  int last_lane = 0;
  bool eof = false;
  bool bad = false;
  bool operator==(const Word& other) const {
    return data == other.data && last_lane == other.last_lane && eof == other.eof &&
           bad == other.bad;
  }
};

enum class Marker { none, after_payload, after_header };

Beat random_beat() {
  Beat beat;
  for (auto& byte : beat.data) byte = uint8_t(rng());
  beat.first = uniform(0, 15);
  beat.last = uniform(0, 15);
  return beat;
}

// Lanes outside first..last carry random bytes, so a packer that takes a
// masked lane shows up as a data mismatch.
Copy make_copy(const std::string& kind, int offset, int start, int length, double err_rate,
               Marker marker) {
  Copy copy;
  copy.kind = kind;
  copy.offset = offset;
  copy.start = start;
  copy.length = length;

  // header beats from the headroom cell
  std::array<uint8_t, 64> cell;
  for (auto& byte : cell) byte = uint8_t(rng());
  for (int b = offset / 16; b < 4; ++b) {
    Beat beat;
    std::copy_n(cell.begin() + 16 * b, 16, beat.data.begin());
    beat.first = b == offset / 16 ? offset % 16 : 0;
    beat.last = 15;
    beat.err = chance(err_rate);
    copy.header.push_back(beat);
  }

  // payload beats from the frame
  int end = start + length;
  std::vector<uint8_t> frame((end + 15) / 16 * 16);
  for (auto& byte : frame) byte = uint8_t(rng());
  int first_beat = start / 16;
  int last_beat = (end - 1) / 16;
  for (int b = first_beat; b <= last_beat; ++b) {
    Beat beat;
    std::copy_n(frame.begin() + 16 * b, 16, beat.data.begin());
    beat.first = b == first_beat ? start % 16 : 0;
    beat.last = b == last_beat ? (end - 1) % 16 : 15;
    beat.eoc = b == last_beat;
    beat.err = chance(err_rate);
    copy.payload.push_back(beat);
  }

  // link error marker ending the copy early
  int beats = int(copy.payload.size());
  if (marker == Marker::after_header || (marker == Marker::after_payload && beats >= 2)) {
    int keep = marker == Marker::after_header ? 0 : uniform(1, beats - 1);
    copy.payload.resize(keep);
    Beat stop = random_beat();
    stop.empty = true;
    stop.eoc = true;
    stop.err = true;
    copy.payload.push_back(stop);
    copy.kind += keep == 0 ? " marker after header" : " marker";
  }

  // expected byte stream
  for (const auto* list : {&copy.header, &copy.payload}) {
    for (const Beat& beat : *list) {
      copy.bad |= beat.err;
      if (beat.empty) continue;
      for (int lane = beat.first; lane <= beat.last; ++lane) copy.bytes.push_back(beat.data[lane]);
    }
  }
  return copy;
}

std::string check_words(const Copy& copy, const std::vector<Word>& got) {
  size_t bytes = copy.bytes.size();
  size_t words = (bytes + 3) / 4;
  if (got.size() != words)
    return format("%zu words, expected %zu for %zu bytes", got.size(), words, bytes);
  for (size_t i = 0; i < bytes; ++i) {
    uint8_t byte = uint8_t(got[i / 4].data >> (8 * (i % 4)));
    if (byte != copy.bytes[i])
      return format("byte %zu (word %zu lane %zu) is %02x, expected %02x", i, i / 4, i % 4, byte,
                    copy.bytes[i]);
  }
  const Word& last = got.back();
  if (last.last_lane != int((bytes - 1) % 4))
    return format("last_lane %d, expected %zu", last.last_lane, (bytes - 1) % 4);
  if (last.bad != copy.bad) return format("bad %d, expected %d", last.bad, copy.bad);
  return "";
}

// -----------------------------------------------------------------------------
// Results
// -----------------------------------------------------------------------------
int passed = 0;
int failed = 0;
int printed = 0;

void result(const std::string& name, const std::string& error) {
  if (error.empty()) {
    ++passed;
    return;
  }
  ++failed;
  if (printed++ < kPrintLimit) printf("FAIL %s: %s\n", name.c_str(), error.c_str());
}

// -----------------------------------------------------------------------------
// Packer wrapper
// -----------------------------------------------------------------------------
struct Outputs {
  bool tx_valid, hdr_credit, pay_credit, ev_frame, ev_bad;
  int ev_length;
  Word word;
};

class Bench {
 public:
  explicit Bench(VerilatedContext* context) : dut_(new Vpacker(context)) {
    dut_->clk = 0;
    dut_->rst = 1;
    dut_->eval();
    for (int i = 0; i < 4; ++i) cycle(false, false, random_beat(), true, true);
  }
  ~Bench() { dut_->final(); }

  uint64_t now() const { return cycles_; }

  // Sets the inputs of one cycle and returns the outputs seen before its
  // rising edge, then clocks the packer.
  Outputs cycle(bool hdr_valid, bool pay_valid, const Beat& beat, bool tx_ready, bool rst) {
    dut_->clk = 0;
    dut_->rst = rst;
    dut_->hdr_valid = hdr_valid;
    dut_->pay_valid = pay_valid;
    dut_->tx_ready = tx_ready;
    put_beat(beat);
    dut_->eval();

    Outputs out;
    out.tx_valid = dut_->tx_valid;
    out.hdr_credit = dut_->hdr_credit;
    out.pay_credit = dut_->pay_credit;
    out.ev_frame = dut_->ev_tx_frame;
    out.ev_length = dut_->ev_tx_length;
    out.ev_bad = dut_->ev_tx_bad;
    uint64_t word = dut_->tx_word;
    out.word.data = uint32_t(word);
    out.word.last_lane = int(word >> 32) & 3;
    out.word.eof = (word >> 34) & 1;
    out.word.bad = (word >> 35) & 1;

    dut_->clk = 1;
    dut_->eval();
    ++cycles_;
    return out;
  }

 private:
  // pk_beat_t: data 138:11, first 10:7, last 6:3, empty 2, eoc 1, err 0
  void put_beat(const Beat& beat) {
    uint32_t bits[5] = {0, 0, 0, 0, 0};
    auto set = [&](int position, int width, uint32_t value) {
      for (int i = 0; i < width; ++i)
        if ((value >> i) & 1) bits[(position + i) / 32] |= 1u << ((position + i) % 32);
    };
    set(0, 1, beat.err);
    set(1, 1, beat.eoc);
    set(2, 1, beat.empty);
    set(3, 4, uint32_t(beat.last));
    set(7, 4, uint32_t(beat.first));
    for (int k = 0; k < 16; ++k) set(11 + 8 * k, 8, beat.data[k]);
    for (int i = 0; i < 5; ++i) dut_->beat[i] = bits[i];
  }

  std::unique_ptr<Vpacker> dut_;
  uint64_t cycles_ = 0;
};

// -----------------------------------------------------------------------------
// One run: a stream of copies under one traffic setting
// -----------------------------------------------------------------------------
struct RunConfig {
  std::string name;
  bool overlap = true;          // next header may follow the first payload beat
  double gap = 0.2;             // chance of an idle input cycle
  double ready_low = 0.3;       // tx_ready probability, drawn per segment
  double ready_high = 1.0;
  int reset_interval = 0;       // mean cycles between resets, 0 for none
  bool throughput = false;
};

struct CopyState {
  std::vector<Word> words;
  std::string error;
  bool words_done = false;
  bool event_done = false;
  bool abandoned = false;
  uint64_t first_word = 0;
  uint64_t eof_cycle = 0;
};

void run(Bench& bench, const RunConfig& config, const std::vector<Copy>& copies) {
  size_t count = copies.size();
  std::vector<CopyState> state(count);
  std::vector<char> first_payload_sent(count, 0), eoc_sent(count, 0);
  size_t header_copy = 0, header_beat = 0, payload_copy = 0, payload_beat = 0;
  size_t receive_copy = 0, event_copy = 0, epoch = 0;
  int header_out = 0, payload_out = 0;
  std::string handshake_error, credit_error, stream_error, reset_error;
  bool offer_pending = false, force_send = false, stalled = false;
  Word offered;
  double ready_chance = 1.0;
  int segment_left = 0, reset_left = 0, resets = 0;
  uint64_t next_reset = config.reset_interval ? bench.now() + uniform(1, 2 * config.reset_interval) : 0;
  int header_peak = 0, payload_peak = 0, early_headers = 0;

  // Every run starts from reset, so a run that stalled leaves nothing behind.
  for (int i = 0; i < 3; ++i) bench.cycle(false, false, random_beat(), chance(0.5), true);
  uint64_t start = bench.now();
  uint64_t last_progress = start;

  auto first_error = [](std::string& slot, const std::string& text) {
    if (slot.empty()) slot = text;
  };

  while (true) {
    if (header_copy == count && payload_copy == count && receive_copy >= count &&
        event_copy >= count && header_out == 0 && payload_out == 0)
      break;
    if (bench.now() - last_progress > kStallLimit) {
      stalled = true;
      break;
    }

    // reset schedule
    bool rst = false;
    if (reset_left == 0 && config.reset_interval && bench.now() >= next_reset &&
        header_copy < count) {
      reset_left = uniform(1, 4);
      ++resets;
      next_reset = bench.now() + uniform(config.reset_interval / 2, 2 * config.reset_interval);
      size_t resume = std::max(header_copy + (header_beat > 0), payload_copy + (payload_beat > 0));
      resume = std::max(resume, std::max(receive_copy, event_copy));
      for (size_t c = 0; c < resume && c < count; ++c)
        if (!(state[c].words_done && state[c].event_done)) state[c].abandoned = true;
      header_copy = payload_copy = receive_copy = event_copy = epoch = std::min(resume, count);
      header_beat = payload_beat = 0;
      header_out = payload_out = 0;
      offer_pending = false;
    }
    if (reset_left > 0) {
      rst = true;
      if (--reset_left == 0) force_send = true;
    }

    // input beat
    bool send_header = false, send_payload = false;
    if (!rst) {
      bool header_ok = header_copy < count && header_out < kHeaderDepth &&
                       (header_copy == epoch || (config.overlap ? first_payload_sent[header_copy - 1]
                                                                : eoc_sent[header_copy - 1]));
      bool payload_ok = payload_copy < count && payload_out < kPayloadDepth &&
                        header_copy > payload_copy;
      if (force_send) {
        send_header = header_ok;
        force_send = false;
      } else if (!chance(config.gap)) {
        if (header_ok && payload_ok)
          (chance(0.5) ? send_header : send_payload) = true;
        else
          send_header = header_ok, send_payload = payload_ok;
      }
    }
    Beat beat = random_beat();
    if (send_header) beat = copies[header_copy].header[header_beat];
    if (send_payload) beat = copies[payload_copy].payload[payload_beat];

    // output back-pressure
    if (--segment_left <= 0) {
      segment_left = uniform(16, 400);
      ready_chance = uniform_real(config.ready_low, config.ready_high);
    }
    bool tx_ready = config.throughput || chance(ready_chance);

    Outputs out = bench.cycle(send_header, send_payload, beat, tx_ready, rst);
    uint64_t now = bench.now();

    if (rst) {
      if (out.tx_valid) first_error(reset_error, format("tx_valid high in reset at cycle %llu",
                                                        (unsigned long long)now));
      continue;
    }

    // handshake: word held while valid and not ready
    if (offer_pending && (!out.tx_valid || !(out.word == offered)))
      first_error(handshake_error, format("word changed or withdrawn before ready at cycle %llu",
                                          (unsigned long long)now));
    offer_pending = out.tx_valid && !tx_ready;
    offered = out.word;

    // output words
    if (out.tx_valid && tx_ready) {
      last_progress = now;
      if (receive_copy >= count) {
        first_error(stream_error, "word after the last copy");
      } else {
        CopyState& copy = state[receive_copy];
        if (copy.words.empty()) copy.first_word = now;
        copy.words.push_back(out.word);
        if (out.word.eof) {
          copy.eof_cycle = now;
          copy.words_done = true;
          std::string error = check_words(copies[receive_copy], copy.words);
          if (copy.error.empty()) copy.error = error;
          ++receive_copy;
        } else if (copy.words.size() > copies[receive_copy].bytes.size() / 4 + 2) {
          if (copy.error.empty()) copy.error = "no eof where the copy ends";
        }
      }
    }

    // credits, counted against beats sent up to and including this cycle
    if (out.hdr_credit) {
      last_progress = now;
      if (header_out + send_header == 0)
        first_error(credit_error, format("header credit with no beat held at cycle %llu",
                                         (unsigned long long)now));
      else
        --header_out;
    }
    if (out.pay_credit) {
      last_progress = now;
      if (payload_out + send_payload == 0)
        first_error(credit_error, format("payload credit with no beat held at cycle %llu",
                                         (unsigned long long)now));
      else
        --payload_out;
    }

    // statistics events
    if (out.ev_frame) {
      last_progress = now;
      if (event_copy >= count) {
        first_error(stream_error, "ev_tx_frame after the last copy");
      } else {
        const Copy& copy = copies[event_copy];
        CopyState& copy_state = state[event_copy];
        copy_state.event_done = true;
        std::string error;
        if (out.ev_length != int(copy.bytes.size()))
          error = format("ev_tx_length %d, expected %zu", out.ev_length, copy.bytes.size());
        else if (out.ev_bad != copy.bad)
          error = format("ev_tx_bad %d, expected %d", out.ev_bad, copy.bad);
        if (copy_state.error.empty()) copy_state.error = error;
        ++event_copy;
      }
    }

    // advance the input streams
    if (send_header) {
      last_progress = now;
      ++header_out;
      if (header_copy > epoch && !eoc_sent[header_copy - 1]) ++early_headers;
      if (++header_beat == copies[header_copy].header.size()) {
        header_beat = 0;
        ++header_copy;
      }
    }
    header_peak = std::max(header_peak, header_out);
    if (send_payload) {
      last_progress = now;
      ++payload_out;
      payload_peak = std::max(payload_peak, payload_out);
      first_payload_sent[payload_copy] = 1;
      if (++payload_beat == copies[payload_copy].payload.size()) {
        eoc_sent[payload_copy] = 1;
        payload_beat = 0;
        ++payload_copy;
      }
    }
  }

  // nothing more may come out
  if (!stalled) {
    for (int i = 0; i < kQuietCycles; ++i) {
      Outputs out = bench.cycle(false, false, random_beat(), true, false);
      if (out.tx_valid) first_error(stream_error, "word after the last copy");
      if (out.ev_frame) first_error(stream_error, "ev_tx_frame after the last copy");
      if (out.hdr_credit || out.pay_credit) first_error(credit_error, "credit after the last copy");
    }
  }

  // per-copy results
  int run_failed = 0, abandoned = 0, bad = 0;
  for (size_t c = 0; c < count; ++c) {
    const Copy& copy = copies[c];
    const CopyState& copy_state = state[c];
    bad += copy.bad;
    if (copy_state.abandoned) {
      ++abandoned;
      continue;
    }
    std::string error = copy_state.error;
    if (error.empty() && !copy_state.words_done)
      error = stalled ? "stalled before eof" : "no eof";
    if (error.empty() && !copy_state.event_done) error = "no ev_tx_frame";
    if (!error.empty()) ++run_failed;
    result(format("%s, copy %zu%s O=%d S=%d P=%d (%zu bytes)", config.name.c_str(), c,
                  copy.kind.empty() ? "" : (" " + copy.kind).c_str(), copy.offset, copy.start,
                  copy.length, copy.bytes.size()),
           error);
  }

  // run-level checks
  result(config.name + ", drained", stalled ? format("no progress for %d cycles, %d header and "
                                                     "%d payload beats held, %zu of %zu copies out",
                                                     kStallLimit, header_out, payload_out,
                                                     receive_copy, count)
                                            : "");
  result(config.name + ", handshake", handshake_error);
  result(config.name + ", credits", credit_error);
  result(config.name + ", stream", stream_error);
  if (config.reset_interval) {
    result(config.name + ", reset", resets == 0 ? "no reset was applied" : reset_error);
  }

  printf("run %-24s %5zu copies (%4d bad), %4d failed, %3d abandoned in %2d resets, "
         "queues up to %d+%d beats, %5d early headers, %7llu cycles\n",
         config.name.c_str(), count, bad, run_failed, abandoned, resets, header_peak,
         payload_peak, early_headers, (unsigned long long)(bench.now() - start));

  // throughput over long copies
  if (config.throughput) {
    double slowest = 1e9;
    uint64_t bytes = 0, first = 0, last = 0;
    int long_copies = 0;
    for (size_t c = 0; c < count; ++c) {
      if (!state[c].words_done) continue;
      if (first == 0) first = state[c].first_word;
      last = state[c].eof_cycle;
      bytes += copies[c].bytes.size();
      if (copies[c].bytes.size() < 256) continue;
      ++long_copies;
      double span = double(state[c].eof_cycle - state[c].first_word + 1);
      slowest = std::min(slowest, copies[c].bytes.size() / span);
    }
    double overall = last > first ? bytes / double(last - first + 1) : 0.0;
    printf("throughput: %d long copies, slowest %.3f bytes/cycle from first word to eof, "
           "%.3f bytes/cycle over the whole run\n",
           long_copies, long_copies ? slowest : 0.0, overall);
    result(config.name + ", 4 bytes per cycle",
           long_copies == 0 ? "no long copy completed"
           : slowest < 4.0  ? format("slowest copy %.3f bytes/cycle", slowest)
                            : "");
  }
}

// -----------------------------------------------------------------------------
// Copy lists
// -----------------------------------------------------------------------------
int random_length(int start) {
  double r = uniform_real(0.0, 1.0);
  if (r < 0.15) return uniform(1, 16);
  if (r < 0.90) return uniform(1, 200);
  return uniform(201, kMaxFrame - start);
}

std::vector<std::pair<int, int>> all_offsets() {
  std::vector<std::pair<int, int>> pairs;
  for (int offset = 0; offset < 64; ++offset)
    for (int start = 0; start < 64; ++start) pairs.emplace_back(offset, start);
  std::shuffle(pairs.begin(), pairs.end(), rng);
  return pairs;
}

std::vector<Copy> grid(bool sweep_lengths, double err_rate) {
  std::vector<Copy> copies;
  for (auto [offset, start] : all_offsets()) {
    int length = sweep_lengths ? 1 + (offset * 64 + start) % 200 : random_length(start);
    copies.push_back(make_copy("", offset, start, length, err_rate, Marker::none));
  }
  return copies;
}

std::vector<Copy> full_frames(int count) {
  std::vector<Copy> copies;
  for (int i = 0; i < count; ++i) {
    int offset = uniform(0, 63), start = uniform(0, 63);
    int length = i % 2 ? kMaxFrame - start : uniform(201, kMaxFrame - start);
    copies.push_back(make_copy("full", offset, start, length, 0.002, Marker::none));
  }
  return copies;
}

std::vector<Copy> with_markers(int count, double marker_rate, Marker marker) {
  std::vector<Copy> copies;
  for (int i = 0; i < count; ++i) {
    int offset = uniform(0, 63), start = uniform(0, 63);
    int length = marker == Marker::after_payload ? uniform(2, 400) : random_length(start);
    copies.push_back(make_copy("", offset, start, length, 0.01,
                               chance(marker_rate) ? marker : Marker::none));
  }
  return copies;
}

std::vector<Copy> mixed(int count) {
  std::vector<Copy> copies;
  for (int i = 0; i < count; ++i) {
    int offset = uniform(0, 63), start = uniform(0, 63);
    Marker marker = chance(0.1) ? Marker::after_payload : Marker::none;
    copies.push_back(make_copy("", offset, start, random_length(start), 0.01, marker));
  }
  return copies;
}

// Egress lengths a multiple of 4, so a copy at one word a cycle moves
// exactly 4 bytes a cycle from its first word to its eof.
std::vector<Copy> long_copies(int count) {
  std::vector<Copy> copies;
  for (int i = 0; i < count; ++i) {
    int offset = uniform(0, 63), start = uniform(0, 63);
    int length = uniform(900, kMaxFrame - start);
    length -= (64 - offset + length) % 4;
    copies.push_back(make_copy("long", offset, start, length, 0.0, Marker::none));
  }
  return copies;
}

}  // namespace

// -----------------------------------------------------------------------------
// Main
// -----------------------------------------------------------------------------
int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  uint64_t seed = 1;
  if (const char* arg = context->commandArgsPlusMatch("seed=")) {
    if (*arg) seed = strtoull(arg + 6, nullptr, 10);
  }
  rng.seed(seed);
  printf("packer test, seed %llu, header queue %d beats, payload queue %d beats\n",
         (unsigned long long)seed, kHeaderDepth, kPayloadDepth);

  Bench bench(context.get());

  // every headroom offset against every payload start
  RunConfig sequential{"grid sequential", false, 0.3, 0.5, 1.0};
  run(bench, sequential, grid(false, 0.01));
  RunConfig overlap{"grid overlap", true, 0.15, 0.2, 1.0};
  run(bench, overlap, grid(true, 0.01));
  RunConfig full_speed{"grid full speed", true, 0.0, 1.0, 1.0};
  run(bench, full_speed, grid(false, 0.01));
  RunConfig stalls{"grid heavy back-pressure", true, 0.0, 0.05, 0.4};
  run(bench, stalls, grid(false, 0.0));

  // full frames, link error markers, resets
  run(bench, RunConfig{"full frames", true, 0.1, 0.3, 1.0}, full_frames(128));
  run(bench, RunConfig{"markers", true, 0.1, 0.3, 1.0},
      with_markers(1500, 0.5, Marker::after_payload));
  run(bench, RunConfig{"marker after header", true, 0.1, 0.3, 1.0},
      with_markers(256, 0.25, Marker::after_header));
  run(bench, RunConfig{"resets", true, 0.1, 0.3, 1.0, 1500}, mixed(3000));

  // throughput with no back-pressure
  RunConfig throughput{"throughput", true, 0.0, 1.0, 1.0};
  throughput.throughput = true;
  run(bench, throughput, long_copies(48));

  if (printed > kPrintLimit) printf("(%d more failures not printed)\n", printed - kPrintLimit);
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
