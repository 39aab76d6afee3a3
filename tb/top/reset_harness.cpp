// =============================================================================
// reset_harness.cpp : harness with a board reset placed after a table take
// =============================================================================

#include <string>
#include <vector>

// As in oam_harness.cpp, this overload is declared ahead of the stimulus loop
// of harness.cpp, so it sees every command first and harness.cpp stays as
// released.
static void drain_command(std::vector<std::string>& w);

#include "harness.cpp"

// =============================================================================
// Take probe
// =============================================================================
// tb_take_probe, bound into oam_tx, reports the falling core_clk edge inside
// the cycle in which the OAM unit takes a table operation, and every rising
// edge of the unit's reset.
static constexpr u64 TAKE_WAIT_FS    = 200 * FS_PER_US;
static constexpr u64 RESET_DELAY_FS  = 1 * FS_PER_NS;
static constexpr int TAKE_CYCLES_MAX = 64;

struct TakeReset {
  bool        armed = false;
  int         cycle = 0;
  bool        seen = false;
  u64         fall_edge = 0;          // index of the falling core_clk edge in the take cycle
  u64         take_fs = 0;
  int         code = 0, index = 0, write = 0;
  u64         target_fs = 0;
  bool        asserted = false;
  u64         asserted_fs = 0;
  bool        unit_reset = false;
  std::string unit_reset_at;
};

static TakeReset take;

void tb_oam_take(int code, int index, int write) {
  if (!take.armed || take.seen) return;
  const PllOutput& core = pll_output[CORE_PLL];
  take.seen = true;
  take.fall_edge = core.edge - 1;
  take.take_fs = now_fs;
  take.code = code;
  take.index = index;
  take.write = write;
  take.target_fs = core.edge_time(take.fall_edge + 2 * u64(take.cycle)) + RESET_DELAY_FS;
}

// The reset of the unit is placed against the cycles of the take: cycle c
// runs from the rising edge that ends cycle c - 1 to the one that ends it.
void tb_oam_reset() {
  if (!take.seen || take.unit_reset) return;
  const PllOutput& core = pll_output[CORE_PLL];
  const u64 last = core.edge - 1;
  char text[96];
  if (last > take.fall_edge && !(last & 1) && core.edge_time(last) == now_fs)
    snprintf(text, sizeof text, "edge:%ld", long(last - take.fall_edge - 1) / 2);
  else
    snprintf(text, sizeof text, "cycle:%ld", (long(last) - long(take.fall_edge) + 1) / 2);
  take.unit_reset = true;
  take.unit_reset_at = text;
}

// =============================================================================
// Stepped run
// =============================================================================
// Time advances to each falling core_clk edge while a take is awaited, so the
// reset can be asserted 1 ns after the falling edge of the wanted cycle.
static void take_run(u64 end_fs) {
  PllOutput& core = pll_output[CORE_PLL];
  while (now_fs < end_fs) {
    u64 stop = end_fs;
    if (take.armed && !take.seen) stop = std::min(stop, core.edge_time(core.edge | 1) + 1);
    if (take.seen && !take.asserted) stop = std::min(stop, take.target_fs);
    run_until(stop);
    if (take.seen && !take.asserted && now_fs == take.target_fs) {
      top_p->rst_n = 0;
      evaluate();
      after_eval();
      take.asserted = true;
      take.asserted_fs = now_fs;
    }
  }
}

// Mode 0 write with the bit timing of the harness's own transfers
static void take_spi_write(uint32_t address, uint32_t data) {
  const uint8_t out[7] = {0x02, uint8_t(address >> 8), uint8_t(address), uint8_t(data >> 24),
                          uint8_t(data >> 16), uint8_t(data >> 8), uint8_t(data)};
  auto bit_out = [&](int i) { return (out[i / 8] >> (7 - i % 8)) & 1; };
  const u64 start = now_fs;

  top_p->spi_mosi = bit_out(0);
  top_p->spi_cs_n = 0;
  for (int i = 0; i < 56; i++) {
    take_run(start + SPI_HALF_FS + 2 * SPI_HALF_FS * i);
    top_p->spi_sck = 1;
    take_run(start + 2 * SPI_HALF_FS * (i + 1));
    top_p->spi_sck = 0;
    if (i + 1 < 56) top_p->spi_mosi = bit_out(i + 1);
  }
  take_run(now_fs + SPI_HALF_FS);
  top_p->spi_cs_n = 1;
  top_p->spi_mosi = 0;
  take_run(now_fs + SPI_CS_GAP_FS);
}

// =============================================================================
// Command
// =============================================================================
// take_reset ADDR VALUE CYCLE HOLD_NS LABEL writes VALUE to ADDR, waits for
// the OAM unit to take a table operation, asserts rst_n in cycle CYCLE of
// the take, counted from 0, and releases it HOLD_NS later.
static void command_take_reset(const std::vector<std::string>& w) {
  if (w.size() != 6) stim_error("wrong number of arguments");
  const u64 address = parse_number(w[1]);
  const u64 value = parse_number(w[2]);
  const u64 cycle = parse_number(w[3]);
  const u64 hold_fs = parse_number(w[4]) * FS_PER_NS;
  if (address > 0xFFFF || address % 4) stim_error("address out of range or not word aligned");
  if (value > 0xFFFFFFFFull) stim_error("word out of range");
  if (cycle > u64(TAKE_CYCLES_MAX)) stim_error("cycle out of range");
  if (hold_fs == 0) stim_error("reset hold of 0 ns");
  if (!top_p->rst_n) stim_error("board reset already asserted");

  take = TakeReset();
  take.armed = true;
  take.cycle = int(cycle);
  take_spi_write(uint32_t(address), uint32_t(value));

  const u64 limit = now_fs + TAKE_WAIT_FS;
  while (!take.asserted) {
    if (now_fs >= limit)
      fail("take_reset %s: no OAM table take within %" PRIu64 " us of the write", w[5].c_str(),
           TAKE_WAIT_FS / FS_PER_US);
    take_run(now_fs + 100 * FS_PER_NS);
  }
  take.armed = false;
  run_until(take.asserted_fs + hold_fs);
  top_p->rst_n = 1;

  result_line("take %s cycle %d code %d index %d write %d take_ns %" PRIu64 " reset_ns %" PRIu64
              " release_ns %" PRIu64 " unit_reset %s",
              w[5].c_str(), take.cycle, take.code, take.index, take.write, take.take_fs / FS_PER_NS,
              take.asserted_fs / FS_PER_NS, now_fs / FS_PER_NS,
              take.unit_reset ? take.unit_reset_at.c_str() : "none");
  fprintf(stderr, "take %s: code %d index %d in the cycle around %" PRIu64 " ns, rst_n low in cycle %d, "
                  "OAM unit reset %s\n",
          w[5].c_str(), take.code, take.index, take.take_fs / FS_PER_NS, take.cycle,
          take.unit_reset ? take.unit_reset_at.c_str() : "not seen");
}

static void drain_command(std::vector<std::string>& w) {
  if (w[0] != "take_reset") {
    drain_command(static_cast<const std::vector<std::string>&>(w));
    return;
  }
  command_take_reset(w);
  // The reset is a board reset, as the harness's own reset command gives it.
  drain_command(std::vector<std::string>{"reset"});
  w[0] = "wait";
  w.resize(2);
  w[1] = "0";
}
