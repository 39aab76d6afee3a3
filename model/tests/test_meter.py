# =============================================================================
# test_meter.py : sweep meter against the meter rules
# =============================================================================
import random
import re
import shutil
import subprocess
from pathlib import Path

import pytest

from model.meter import (BUCKET_W, BURST_W, CONFIG_FIELDS, COUNT_W, COUNTERS, FRAME_BYTES_W, METERS, MIN_BURST,
                         RATE_W, SWEEP_CYCLES, TOKEN_SHIFT, SweepMeter, config_ok, inc_rate, minimum_sizes, rate_inc,
                         refill, refill_once)
from model.tables import package_struct

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "common" / "switch_pkg.sv"
TOKENS = 1 << TOKEN_SHIFT
START = SWEEP_CYCLES + 1          # first odd cycle after the start-up sweep
GIGABIT = rate_inc(10**9)


def config(**fields):
    cfg = dict.fromkeys(CONFIG_FIELDS, 0)
    cfg.update(fields)
    return cfg


def meter_with(cfg, index=0):
    meter = SweepMeter()
    meter.configure(START, index, cfg)
    return meter


def slot(index, period):
    return SWEEP_CYCLES * period + 2 * index


# -----------------------------------------------------------------------------
# Package
# -----------------------------------------------------------------------------
def test_sizes_match_package():
    text = PACKAGE.read_text()
    params = {m.group(1): int(m.group(2)) for m in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    want = {"METERS": METERS, "RATE_W": RATE_W, "BURST_W": BURST_W, "BUCKET_W": BUCKET_W,
            "TOKEN_SHIFT": TOKEN_SHIFT, "SWEEP_W": SWEEP_CYCLES.bit_length() - 1, "MCOUNT_W": COUNT_W,
            "FRAME_BYTES_W": FRAME_BYTES_W, "METER_MIN_BURST": MIN_BURST}
    assert {name: params.get(name) for name in want} == want


def test_layouts_match_package():
    text = PACKAGE.read_text()
    cfg = [(name, width) for name, width, _ in package_struct(text, "meter_cfg_t")]
    counts = [(name, width) for name, width, _ in package_struct(text, "meter_counts_t")]
    assert sorted(name for name, _ in cfg) == sorted(CONFIG_FIELDS)
    assert dict(cfg) == {"cir_inc": RATE_W, "eir_inc": RATE_W, "cbs": BURST_W, "ebs": BURST_W, "cf": 1, "cm": 1}
    assert [name for name, _ in reversed(counts)] == list(COUNTERS)
    assert all(width == COUNT_W for _, width in counts)


def pack(cfg, layout):
    value, lsb = 0, 0
    for name, width, _ in reversed(layout):
        value |= cfg[name] << lsb
        lsb += width
    return value


def boundary_configs():
    rng = random.Random(17)
    found = []
    for cir_inc in (0, 1, 4095, 4096, 4097, rate_inc(64000), rate_inc(10**8), GIGABIT, (1 << RATE_W) - 1):
        for eir_inc in (0, 1, 4096, GIGABIT, (1 << RATE_W) - 1):
            for cf in (0, 1):
                cbs, ebs = minimum_sizes(cir_inc, eir_inc, cf)
                for dc in (-1, 0, 1):
                    for de in (-1, 0, 1):
                        found.append(config(cir_inc=cir_inc, eir_inc=eir_inc, cf=cf, cm=rng.randint(0, 1),
                                            cbs=max(0, min(cbs + dc, (1 << BURST_W) - 1)),
                                            ebs=max(0, min(ebs + de, (1 << BURST_W) - 1))))
    for _ in range(1000):
        found.append(config(cir_inc=rng.getrandbits(RATE_W) >> rng.randint(0, RATE_W),
                            eir_inc=rng.getrandbits(RATE_W) >> rng.randint(0, RATE_W),
                            cbs=rng.randint(0, 4000), ebs=rng.randint(0, 4000),
                            cf=rng.randint(0, 1), cm=rng.randint(0, 1)))
    return found


def test_config_ok_matches_package(tmp_path):
    # A missing simulator fails the test rather than skipping it.
    assert shutil.which("iverilog") and shutil.which("vvp"), "iverilog and vvp are needed"
    layout = package_struct(PACKAGE.read_text(), "meter_cfg_t")
    width = sum(w for _, w, _ in layout)
    configs = boundary_configs()
    (tmp_path / "cfg.hex").write_text("".join(f"{pack(cfg, layout):0{(width + 3) // 4}x}\n" for cfg in configs))
    (tmp_path / "probe.sv").write_text(f"""
module probe;
  import switch_pkg::*;
  meter_cfg_t table_data [0:{len(configs) - 1}];
  integer i;
  initial begin
    $readmemh("cfg.hex", table_data);
    for (i = 0; i < {len(configs)}; i = i + 1) $display("ok %0d %0d", i, meter_cfg_ok(table_data[i]));
    $display("done");
    $finish;
  end
endmodule
""")
    subprocess.run(["iverilog", "-g2012", "-o", "probe.vvp", str(PACKAGE), "probe.sv"], cwd=tmp_path, check=True,
                   timeout=120)
    run = subprocess.run(["vvp", "-n", "probe.vvp"], cwd=tmp_path, check=True, timeout=120, capture_output=True,
                         text=True)
    lines = run.stdout.splitlines()
    assert "done" in lines
    results = {}
    for line in lines:
        if line.startswith("ok "):
            _, index, value = line.split()
            results[int(index)] = bool(int(value))
    assert len(results) == len(configs)
    wrong = [(configs[i], results[i]) for i in range(len(configs)) if results[i] != config_ok(configs[i])]
    assert not wrong, wrong[:5]
    assert 50 < sum(results.values()) < len(configs) - 50


# -----------------------------------------------------------------------------
# Rates and minimum sizes
# -----------------------------------------------------------------------------
def test_rate_increments():
    assert rate_inc(64000) == 179
    assert rate_inc(100_000_000) == 279620
    assert rate_inc(1_000_000_000) == 2796203
    assert rate_inc(0) == 0
    assert abs(float(inc_rate(1)) - 357.6) < 0.05
    assert GIGABIT / TOKENS == pytest.approx(682.7, abs=0.05)
    assert rate_inc(1_400_000_000) < 1 << RATE_W
    for bps in (64000, 1_000_000, 100_000_000, 10**9):
        assert abs(inc_rate(rate_inc(bps)) - bps) <= inc_rate(1) / 2


def test_minimum_committed_burst():
    for cf in (0, 1):
        assert minimum_sizes(GIGABIT, 0, cf)[0] == 2209
        assert config_ok(config(cir_inc=GIGABIT, cbs=2209, ebs=2209, cf=cf))
        assert not config_ok(config(cir_inc=GIGABIT, cbs=2208, ebs=2209, cf=cf))
    assert minimum_sizes(rate_inc(100_000_000), 0, 0)[0] == 1595

    # an increment of whole bytes puts the limit exactly on a byte
    assert config_ok(config(cir_inc=100 * TOKENS, cbs=1626))
    assert not config_ok(config(cir_inc=100 * TOKENS, cbs=1625))
    assert config_ok(config(cir_inc=100 * TOKENS + 1, cbs=1627))
    assert not config_ok(config(cir_inc=100 * TOKENS + 1, cbs=1626))
    assert config_ok(config(cir_inc=1, cbs=1527))
    assert not config_ok(config(cir_inc=1, cbs=1526))


def test_minimum_excess_burst():
    eir = rate_inc(100_000_000)
    assert config_ok(config(eir_inc=eir, ebs=1595))
    assert not config_ok(config(eir_inc=eir, ebs=1594))

    # coupling adds the committed increment to the excess limit
    assert config_ok(config(cir_inc=GIGABIT, eir_inc=eir, cbs=2209, ebs=1595, cf=0))
    assert not config_ok(config(cir_inc=GIGABIT, eir_inc=eir, cbs=2209, ebs=1595, cf=1))
    assert minimum_sizes(GIGABIT, eir, 1) == (2209, 2277)
    assert config_ok(config(cir_inc=GIGABIT, eir_inc=eir, cbs=2209, ebs=2277, cf=1))
    assert not config_ok(config(cir_inc=GIGABIT, eir_inc=eir, cbs=2209, ebs=2276, cf=1))
    assert config_ok(config(cir_inc=GIGABIT, cbs=2209, ebs=2209, cf=1))
    assert not config_ok(config(cir_inc=GIGABIT, cbs=2209, ebs=2208, cf=1))


def test_minimum_with_zero_rates():
    assert config_ok(config())
    assert config_ok(config(cbs=1600, ebs=0))
    assert not config_ok(config(cf=1, ebs=1525))
    assert config_ok(config(cf=1, ebs=1526))
    assert config_ok(config(cir_inc=0, cbs=0, eir_inc=GIGABIT, ebs=2209))


# -----------------------------------------------------------------------------
# Refill arithmetic
# -----------------------------------------------------------------------------
def test_refill_caps_and_overflow():
    cfg = config(cir_inc=1000, eir_inc=300, cbs=2, ebs=3, cf=1)
    cap_c, cap_e = 2 * TOKENS, 3 * TOKENS
    assert refill_once(cfg, cap_c - 400, 0) == (cap_c, 300 + 600)
    assert refill_once(cfg, cap_c, cap_e - 10) == (cap_c, cap_e)
    assert refill_once(dict(cfg, cf=0), cap_c - 400, 0) == (cap_c, 300)
    assert refill_once(cfg, 0, 0) == (1000, 300)


def test_closed_form_matches_steps():
    rng = random.Random(3)
    for trial in range(400):
        cir_inc = rng.choice((0, 1, rng.getrandbits(RATE_W), (1 << RATE_W) - 1, GIGABIT))
        eir_inc = rng.choice((0, 1, rng.getrandbits(RATE_W), (1 << RATE_W) - 1))
        cfg = config(cir_inc=cir_inc, eir_inc=eir_inc, cf=rng.randint(0, 1),
                     cbs=rng.choice((0, 1, 1526, rng.getrandbits(BURST_W), (1 << BURST_W) - 1)),
                     ebs=rng.choice((0, 1, 1526, rng.getrandbits(BURST_W), (1 << BURST_W) - 1)))
        c = rng.randint(0, cfg["cbs"] * TOKENS)
        e = rng.randint(0, cfg["ebs"] * TOKENS)
        stepped = (c, e)
        for count in range(1, 300):
            stepped = refill_once(cfg, *stepped)
            assert refill(cfg, c, e, count) == stepped, (trial, cfg, c, e, count)
            assert stepped[0] < 1 << BUCKET_W and stepped[1] < 1 << BUCKET_W


def test_lazy_meter_matches_stepped_refills():
    rng = random.Random(11)
    cfg = config(cir_inc=GIGABIT // 3, eir_inc=GIGABIT // 5, cbs=2500, ebs=3000, cf=1)
    lazy = meter_with(cfg, index=7)
    c, e = cfg["cbs"] * TOKENS, cfg["ebs"] * TOKENS
    next_slot = slot(7, 1)
    cycle = START
    for _ in range(3000):
        cycle += 2 * rng.choice((1, 2, 50, 300, 1000))
        while next_slot < cycle:
            c, e = refill_once(cfg, c, e)
            next_slot += SWEEP_CYCLES
        nbytes = rng.randint(64, 1526)
        tokens = nbytes * TOKENS
        if tokens <= c:
            want, c = "green", c - tokens
        elif tokens <= e:
            want, e = "yellow", e - tokens
        else:
            want = "red"
        assert lazy.frame(cycle, 7, nbytes, 0) == want
    assert lazy.read_config(cycle + 2, 7)[1:] == refill(cfg, c, e, int(next_slot < cycle + 2))


# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------
def test_colour_blind():
    meter = meter_with(config(cbs=200, ebs=150))
    cycle = START
    colours = []
    for nbytes in (100, 100, 100, 64, 64, 64):
        cycle += 2
        colours.append(meter.frame(cycle, 0, nbytes, 1))
    assert colours == ["green", "green", "yellow", "red", "red", "red"]
    assert meter.read_config(cycle + 2, 0)[1:] == (0, 50 * TOKENS)


def test_colour_aware():
    meter = meter_with(config(cbs=200, ebs=150, cm=1))
    assert meter.frame(START, 0, 100, 1) == "yellow"
    assert meter.frame(START + 2, 0, 100, 1) == "red"
    assert meter.frame(START + 4, 0, 100, 0) == "green"
    assert meter.frame(START + 6, 0, 100, 0) == "green"
    assert meter.frame(START + 8, 0, 64, 0) == "red"
    assert meter.read_config(START + 10, 0)[1:] == (0, 50 * TOKENS)


def test_green_frame_falls_back_to_yellow():
    meter = meter_with(config(cbs=100, ebs=1000, cm=1))
    assert meter.frame(START, 0, 101, 0) == "yellow"
    assert meter.frame(START + 2, 0, 100, 0) == "green"


def test_exact_fit():
    meter = meter_with(config(cbs=64, ebs=64))
    assert meter.frame(START, 0, 64, 0) == "green"
    assert meter.frame(START + 2, 0, 64, 0) == "yellow"
    assert meter.read_config(START + 4, 0)[1:] == (0, 0)

    # one token short of a frame
    meter = meter_with(config(cir_inc=64 * TOKENS - 1, cbs=64))
    assert meter.frame(START, 0, 64, 0) == "green"
    assert meter.frame(slot(0, 2) + 1, 0, 64, 0) == "red"
    assert meter.frame(slot(0, 3) + 1, 0, 64, 0) == "green"
    assert meter.read_config(slot(0, 3) + 3, 0)[1] == 0


def test_frame_sizes():
    meter = meter_with(config(cbs=1526 + 64, ebs=0))
    assert meter.frame(START, 0, 1526, 0) == "green"
    assert meter.frame(START + 2, 0, 64, 0) == "green"
    with pytest.raises(ValueError):
        meter.frame(START + 4, 0, 1 << FRAME_BYTES_W, 0)


# -----------------------------------------------------------------------------
# Buckets
# -----------------------------------------------------------------------------
def test_buckets_capped():
    meter = meter_with(config(cir_inc=GIGABIT, eir_inc=GIGABIT, cbs=2209, ebs=2300))
    assert meter.frame(START, 0, 1526, 0) == "green"
    assert meter.frame(START + 2, 0, 1526, 0) == "yellow"
    assert meter.read_config(slot(0, 2) + 1, 0)[1:] == (683 * TOKENS + GIGABIT, 774 * TOKENS + GIGABIT)
    assert meter.read_config(slot(0, 50) + 1, 0)[1:] == (2209 * TOKENS, 2300 * TOKENS)


def test_coupled_overflow_into_excess():
    cir_inc = 1000 * TOKENS
    meter = meter_with(config(cir_inc=cir_inc, eir_inc=10 * TOKENS, cbs=2600, ebs=4000, cf=1))
    for cycle in (START, START + 2, START + 4):
        meter.frame(cycle, 0, 1300, 0)
    assert meter.read_config(START + 6, 0)[1:] == (0, 2700 * TOKENS)

    # C reaches its cap in the third refill, and 400 bytes of it go to E
    after = [meter.read_config(slot(0, period) + 1, 0)[1:] for period in (2, 3, 4, 5)]
    assert after == [(1000 * TOKENS, 2710 * TOKENS), (2000 * TOKENS, 2720 * TOKENS),
                     (2600 * TOKENS, 3130 * TOKENS), (2600 * TOKENS, 4000 * TOKENS)]


def test_uncoupled_overflow_lost():
    cir_inc = 1000 * TOKENS
    meter = meter_with(config(cir_inc=cir_inc, eir_inc=10 * TOKENS, cbs=2600, ebs=4000, cf=0))
    for cycle in (START, START + 2, START + 4):
        meter.frame(cycle, 0, 1300, 0)
    after = [meter.read_config(slot(0, period) + 1, 0)[1:] for period in (2, 3, 4, 5)]
    assert after == [(1000 * TOKENS, 2710 * TOKENS), (2000 * TOKENS, 2720 * TOKENS),
                     (2600 * TOKENS, 2730 * TOKENS), (2600 * TOKENS, 2740 * TOKENS)]


def test_coupled_overflow_capped_at_excess_burst():
    meter = meter_with(config(cir_inc=GIGABIT, eir_inc=0, cbs=2209, ebs=2500, cf=1))
    meter.frame(START, 0, 2000, 0)
    meter.frame(START + 2, 0, 1526, 0)
    c, e = meter.read_config(slot(0, 2) + 1, 0)[1:]
    assert (c, e) == (209 * TOKENS + GIGABIT, 974 * TOKENS)
    assert meter.read_config(slot(0, 3) + 1, 0)[1:] == (209 * TOKENS + 2 * GIGABIT, 974 * TOKENS)

    # C reaches its cap in the fourth refill
    c, e = meter.read_config(slot(0, 4) + 1, 0)[1:]
    assert c == 2209 * TOKENS
    assert e == 974 * TOKENS + 209 * TOKENS + 3 * GIGABIT - 2209 * TOKENS
    assert meter.read_config(slot(0, 9) + 1, 0)[1:] == (2209 * TOKENS, 2500 * TOKENS)


# -----------------------------------------------------------------------------
# Refill schedule
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("index", [0, 1, 100, 255])
def test_frame_either_side_of_its_refill(index):
    # One increment is exactly one 64-byte frame, and C starts empty.
    meter = meter_with(config(cir_inc=64 * TOKENS, cbs=1600), index)
    meter.frame(slot(index, 1) + 3, index, 1526, 0)
    meter.frame(slot(index, 1) + 5, index, 74, 0)
    for period in (2, 3, 4):
        before, after = slot(index, period) - 1, slot(index, period) + 1
        assert meter.frame(before, index, 64, 0) == "red"
        assert meter.frame(after, index, 64, 0) == "green"


def test_refills_only_at_own_slot():
    meter = SweepMeter()
    cfg = config(cir_inc=64 * TOKENS, cbs=1600)
    for index in range(METERS):
        meter.configure(START + 2 * index, index, cfg)
    cycle = START + 2 * (METERS - 1)
    for index in range(METERS):
        meter.frame(cycle, index, 1526, 0)
        meter.frame(cycle, index, 74, 0)
    # first refill slot after the drain is in period 2 for every meter
    for cycle in range(slot(0, 2) + 1, slot(0, 3), 2):
        refilled = [index for index in range(METERS) if meter.peek(cycle, index)[0]]
        assert refilled == list(range((cycle - slot(0, 2) + 1) // 2))


def test_start_up_sweep():
    meter = SweepMeter()
    meter.configure(START, 3, config(cir_inc=GIGABIT, cbs=3000, ebs=2000))
    for cycle in range(START + 2, START + 20, 2):
        meter.frame(cycle, 3, 1000, 0)
    assert meter.counters(START + 20, 3)["red_frames"] > 0

    meter.core_reset()
    assert meter.slots_before(3, 6) == 0
    assert meter.slots_before(3, 7) == 1
    assert meter.read_config(7, 3)[1:] == (3000 * TOKENS, 2000 * TOKENS)
    assert meter.counters(9, 3) == dict.fromkeys(COUNTERS, 0)
    assert meter.read_config(9, 3)[0]["cir_inc"] == GIGABIT

    # the first refill follows at 512 + 2m after the release
    meter.frame(START, 3, 1526, 0)
    assert meter.read_config(slot(3, 1), 3)[1] == (3000 - 1526) * TOKENS
    assert meter.read_config(slot(3, 1) + 1, 3)[1] == (3000 - 1526) * TOKENS + GIGABIT


def test_core_reset_mid_run():
    meter = meter_with(config(cir_inc=GIGABIT, eir_inc=GIGABIT, cbs=2209, ebs=2209, cf=1))
    meter.frame(100001, 0, 1500, 0)
    meter.frame(100003, 0, 1500, 0)
    meter.core_reset()

    # cycles count from the new release
    assert meter.counters(START, 0) == dict.fromkeys(COUNTERS, 0)
    assert meter.read_config(START, 0)[1:] == (2209 * TOKENS, 2209 * TOKENS)
    assert meter.frame(START + 2, 0, 1500, 0) == "green"


# -----------------------------------------------------------------------------
# Configuration write
# -----------------------------------------------------------------------------
def test_configuration_write_mid_run():
    meter = meter_with(config(cir_inc=GIGABIT, eir_inc=0, cbs=2209, ebs=0))
    for cycle in range(START, START + 40, 2):
        meter.frame(cycle, 0, 600, 0)
    counts = meter.counters(START + 40, 0)
    assert counts["green_frames"] == 3 and counts["red_frames"] == 17

    new = config(cir_inc=100 * TOKENS, eir_inc=200 * TOKENS, cbs=1700, ebs=1800, cm=1)
    meter.configure(START + 42, 0, new)
    assert meter.read_config(START + 44, 0) == (new, 1700 * TOKENS, 1800 * TOKENS)
    assert meter.counters(START + 46, 0) == counts

    # the new increments apply from the next slot of the meter
    meter.frame(START + 48, 0, 1700, 0)
    meter.frame(START + 50, 0, 1800, 1)
    assert meter.read_config(slot(0, 2) + 1, 0)[1:] == (100 * TOKENS, 200 * TOKENS)


def test_configuration_below_minimum_written():
    # the register block refuses it; the meter itself writes what it is given
    meter = meter_with(config(cir_inc=GIGABIT, cbs=100))
    assert meter.read_config(START + 2, 0)[0]["cbs"] == 100
    assert meter.read_config(slot(0, 5) + 1, 0)[1] == 100 * TOKENS


def test_configuration_checked():
    meter = SweepMeter()
    with pytest.raises(ValueError):
        meter.configure(START, 0, {"cir_inc": 1})
    with pytest.raises(ValueError):
        meter.configure(START, 0, config(cir=1000))
    with pytest.raises(ValueError):
        meter.configure(START, 0, config(cir_inc=1 << RATE_W))
    with pytest.raises(ValueError):
        meter.configure(START, 0, config(cbs=1 << BURST_W))
    with pytest.raises(ValueError):
        meter.configure(START, METERS, config())


# -----------------------------------------------------------------------------
# Counters
# -----------------------------------------------------------------------------
def test_counters_by_colour():
    meter = meter_with(config(cbs=300, ebs=200))
    for cycle, nbytes in zip(range(START, START + 12, 2), (100, 150, 64, 120, 64, 80)):
        meter.frame(cycle, 0, nbytes, 0)
    assert meter.counters(START + 12, 0) == {"green_frames": 2, "green_bytes": 250, "yellow_frames": 2,
                                             "yellow_bytes": 184, "red_frames": 2, "red_bytes": 144}


def test_snapshot_and_clear():
    meter = meter_with(config(cbs=300))
    meter.frame(START, 0, 100, 0)
    first = meter.counters(START + 2, 0)
    assert first == meter.counters(START + 4, 0)
    assert meter.counters(START + 6, 0, clear=True) == first
    assert meter.counters(START + 8, 0) == dict.fromkeys(COUNTERS, 0)
    meter.frame(START + 10, 0, 100, 0)
    assert meter.counters(START + 12, 0)["green_bytes"] == 100
    assert meter.read_config(START + 14, 0)[1] == 100 * TOKENS


def test_counters_wrap():
    top = (1 << COUNT_W) - 1
    meter = meter_with(config(cbs=3000))
    meter.counts[0].update(green_frames=top, green_bytes=top - 1000)
    meter.frame(START, 0, 1000, 0)
    assert meter.counters(START + 2, 0)["green_frames"] == 0
    assert meter.counters(START + 2, 0)["green_bytes"] == top
    meter.frame(START + 4, 0, 64, 0)
    assert meter.counters(START + 6, 0)["green_frames"] == 1
    assert meter.counters(START + 6, 0)["green_bytes"] == 63


def test_counter_wrap_time():
    # 40-bit counters at eight ports of minimum frames or of bytes at line rate
    frames_per_second = 8 * 10**9 / ((64 + 20) * 8)
    bytes_per_second = 8 * 10**9 / 8
    assert (1 << COUNT_W) / frames_per_second > 600
    assert (1 << COUNT_W) / bytes_per_second > 600


# -----------------------------------------------------------------------------
# Order of operations
# -----------------------------------------------------------------------------
def test_cycles_must_not_go_back():
    meter = meter_with(config(cbs=3000))
    meter.frame(START + 10, 0, 64, 0)
    meter.frame(START + 10, 1, 64, 0)
    with pytest.raises(ValueError):
        meter.frame(START + 8, 0, 64, 0)


def test_meters_independent():
    meter = SweepMeter()
    meter.configure(START, 5, config(cbs=100))
    meter.configure(START + 2, 6, config(cbs=200))
    assert meter.frame(START + 4, 5, 100, 0) == "green"
    assert meter.frame(START + 6, 6, 150, 0) == "green"
    assert meter.frame(START + 8, 5, 64, 0) == "red"
    assert meter.counters(START + 10, 6)["green_bytes"] == 150
    assert meter.counters(START + 10, 7) == dict.fromkeys(COUNTERS, 0)
