# =============================================================================
# test_meter_rates.py : sweep meter against a continuous MEF 10.2 meter
# =============================================================================
import bisect
from fractions import Fraction

import pytest

from model.meter import CORE_HZ, TOKENS, SweepMeter, config_ok, inc_rate, minimum_sizes, rate_inc

MAX_FRAME = 1526
WINDOW = 1000                  # maximum frames of committed tokens a run
UNITS = 8 * CORE_HZ            # continuous bucket units a byte
ORIGIN = 4096                  # first traffic cycle, after every configuration write
UPDATES = 400_000              # frames a meter may colour in one run

# Tolerance in maximum frames. The sweep hands out a period's increment in one
# lump, so its tokens lead or trail a continuous bucket by less than one
# increment (682.7 bytes at 1 Gb/s) at each end of the window. Either meter
# can also hold less than one frame of tokens below the size of the next
# frame at each end. Together that is under three frames. The drift of the
# rate rounded to a step of 357.6 b/s over the window is added to it.
TOLERANCE = 3

RATES = [64_000, 1_000_000, 10_000_000, 100_000_000, 500_000_000, 1_000_000_000]
PATTERNS = {
    "maximum": [1526],
    "mix":     [64, 1526, 576, 128, 1526, 300, 1000, 64, 1280, 1526],
    "pairs":   [1526, 1000, 64],
}


# -----------------------------------------------------------------------------
# Continuous meter
# -----------------------------------------------------------------------------
def increments_until(c, e, c_step, e_step, c_cap, e_cap, cf, need):
    """Fewest increments after which C or E holds need, or None if never."""
    if c >= need or e >= need:
        return 0
    best = None
    if need <= c_cap and c_step:
        best = -(-(need - c) // c_step)
    if need <= e_cap:
        # E on its own rate until C overflows into it
        overflow = -(-(c_cap - c) // c_step) if cf and c_step else None
        if e_step:
            count = -(-(need - e) // e_step)
            if overflow is None or count <= overflow:
                return count if best is None else min(best, count)
        if overflow is not None:
            count = max(overflow, -(-(need - e + c_cap - c) // (e_step + c_step)))
            best = count if best is None else min(best, count)
    return best


class ContinuousMeter:
    """Two-rate three-colour meter of MEF 10.2 (Ethernet Services Attributes
    Phase 2, section 7.11.1), colour-blind. Time is counted in core_clk cycles
    and tokens in 1/750,000,000 byte, so a rate in b/s is exactly the tokens
    added a cycle."""

    def __init__(self, cir, eir, cbs, ebs, cf):
        self.cir, self.eir, self.cf = cir, eir, cf
        self.c_cap, self.e_cap = cbs * UNITS, ebs * UNITS
        self.c, self.e, self.time = self.c_cap, self.e_cap, 0

    def buckets(self, cycle):
        elapsed = cycle - self.time
        total = self.c + self.cir * elapsed
        c = min(total, self.c_cap)
        overflow = total - c if self.cf else 0
        return c, min(self.e + self.eir * elapsed + overflow, self.e_cap)

    def earliest(self, cycle, nbytes):
        self.c, self.e = self.buckets(cycle)
        self.time = cycle
        count = increments_until(self.c, self.e, self.cir, self.eir, self.c_cap, self.e_cap, self.cf, nbytes * UNITS)
        return None if count is None else cycle + count

    def frame(self, cycle, nbytes):
        self.c, self.e = self.buckets(cycle)
        self.time = cycle
        tokens = nbytes * UNITS
        if tokens <= self.c:
            self.c -= tokens
            return "green"
        if tokens <= self.e:
            self.e -= tokens
            return "yellow"
        return "red"


class SweepUnderTest:
    """Meter 0 of the model's sweep meter, configured after its start-up sweep."""

    def __init__(self, cir, eir, cbs, ebs, cf, meter_class=SweepMeter):
        self.meter = meter_class()
        period = self.meter.period
        self.cfg = {"cir_inc": rate_inc(cir, period), "eir_inc": rate_inc(eir, period),
                    "cbs": cbs, "ebs": ebs, "cf": cf, "cm": 0}
        self.meter.configure(period + 1, 0, self.cfg)

    def earliest(self, cycle, nbytes):
        c, e = self.meter.peek(cycle, 0)
        cfg = self.cfg
        count = increments_until(c, e, cfg["cir_inc"], cfg["eir_inc"], cfg["cbs"] * TOKENS, cfg["ebs"] * TOKENS,
                                 cfg["cf"], nbytes * TOKENS)
        if count is None:
            return None
        if count == 0:
            return cycle
        done = self.meter.slots_before(0, cycle)
        return self.meter.slot_cycle(0, done + count - 1) + 1

    def frame(self, cycle, nbytes):
        return self.meter.frame(cycle, 0, nbytes, 0)


# -----------------------------------------------------------------------------
# Offered traffic
# -----------------------------------------------------------------------------
class Traffic:
    """Ports sending one size pattern back to back at 1 Gb/s into one meter.

    Each port starts the pattern at its own size. Staggered ports are spread
    evenly over the pattern, aligned ones start together. A frame's update
    cycle is the first free odd core_clk cycle after its end at the pins, in
    order of arrival.
    """

    def __init__(self, sizes, ports, stagger=True):
        period = sum(size + 20 for size in sizes)             # byte times
        ends = []
        for port in range(ports):
            shift = port * period // ports if stagger else 0
            start = 0
            turn = port % len(sizes)
            for size in sizes[turn:] + sizes[:turn]:
                ends.append(((shift + start + 8 + size) % period, size))
                start += size + 20
        ends.sort()
        self.sizes = [size for _, size in ends]
        self.prefix = [0]
        for size in self.sizes:
            self.prefix.append(self.prefix[-1] + size)
        self.places = {}
        for k, size in enumerate(self.sizes):
            self.places.setdefault(size, []).append(k)
        self.distinct = sorted(self.places)
        self.rate = Fraction(8 * self.prefix[-1] * 10**9, 8 * period)

        # Eight patterns take a whole and even number of cycles (8 ns a byte,
        # 32/3 ns a cycle), so arrivals and waits repeat after them.
        self.repeat = 8 * len(ends)
        self.span = 6 * period
        self.table = [-(-((k // len(ends)) * period + ends[k % len(ends)][0]) * 3 // 4) for k in range(self.repeat)]
        self.wait = [self.queued(self.repeat + k) - self.arrival(self.repeat + k) for k in range(self.repeat)]

    def size(self, j):
        return self.sizes[j % len(self.sizes)]

    def arrival(self, j):
        count, k = divmod(j, self.repeat)
        return ORIGIN + count * self.span + self.table[k]

    def queued(self, j):
        # Frames queue for odd cycles. Eight ports bring fewer than 32 frames
        # within 64 cycles, so the queue never reaches further back.
        return max((self.arrival(k) | 1) + 2 * (j - k) for k in range(max(0, j - 32), j + 1))

    def update_cycle(self, j):
        if j < self.repeat:
            return self.queued(j)
        return self.arrival(j) + self.wait[j % self.repeat]

    def first_from(self, cycle):
        count, rest = divmod(max(0, cycle - ORIGIN), self.span)
        j = count * self.repeat + bisect.bisect_left(self.table, rest)
        while j > 0 and self.arrival(j - 1) >= cycle:
            j -= 1
        return j

    def next_of_size(self, j, size):
        count, k = divmod(j, len(self.sizes))
        places = self.places[size]
        i = bisect.bisect_left(places, k)
        if i == len(places):
            count, i = count + 1, 0
        return count * len(self.sizes) + places[i]

    def bytes_before(self, j):
        count, k = divmod(j, len(self.sizes))
        return count * self.prefix[-1] + self.prefix[k]


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def quantization(rate, seconds):
    """Drift in maximum frames of a rate rounded to a whole increment."""
    return float(abs(inc_rate(rate_inc(rate)) - rate) * seconds / 8 / MAX_FRAME)


class Run:
    """Every meter sees the same frames in the same cycles. The window opens at
    the first frame that a meter does not colour green and lasts until WINDOW
    maximum frames of committed tokens have accrued."""

    def __init__(self, cir, eir, traffic, meters, skip=True, window=WINDOW):
        self.cir, self.eir = cir, eir
        self.green = dict.fromkeys(meters, 0)
        self.yellow = dict.fromkeys(meters, 0)
        self.skipped = self.updates = 0

        # opening burst, every meter on every frame
        j, last = 0, -1
        while True:
            cycle = max(traffic.arrival(j) | 1, last + 2)
            colours = {name: meter.frame(cycle, traffic.size(j)) for name, meter in meters.items()}
            j, last = j + 1, cycle
            if any(colour != "green" for colour in colours.values()):
                break
            assert j < 10**6, "no meter ever refused a frame"
        start, first = cycle, j - 1
        end = start + int(Fraction(window * MAX_FRAME * 8 * CORE_HZ, cir))
        for name, colour in colours.items():
            self.count(name, colour, traffic.size(first))

        # The meters do not interact, so each goes through the window alone.
        beyond = traffic.first_from(end - 66)
        while traffic.update_cycle(beyond) < end:
            beyond += 1
        for name, meter in meters.items():
            k, jumped, budget = j, False, self.updates + UPDATES
            while k < beyond:
                cycle = traffic.update_cycle(k)
                if skip and not jumped:
                    ahead = self.next_candidate(traffic, meter, k, cycle, beyond)
                    if ahead > k:
                        k, jumped = ahead, True
                        self.skipped += 1
                        continue
                self.count(name, meter.frame(cycle, traffic.size(k)), traffic.size(k))
                self.updates += 1
                assert self.updates < budget, f"{name} meter refuses frames that it has the tokens for"
                k, jumped = k + 1, False

        self.seconds = Fraction(end - start, CORE_HZ)
        self.offered = traffic.bytes_before(beyond) - traffic.bytes_before(first)

    def count(self, name, colour, nbytes):
        if colour == "green":
            self.green[name] += nbytes
        elif colour == "yellow":
            self.yellow[name] += nbytes

    @staticmethod
    def next_candidate(traffic, meter, k, cycle, best):
        """First frame from k, and before best, whose update cycle may be late
        enough for its size."""
        for size in traffic.distinct:
            ready = meter.earliest(cycle, size)
            if ready is None or ready - 66 > traffic.arrival(best):
                break

            # A frame waits less than 66 cycles for its update after arriving.
            best = min(best, traffic.next_of_size(max(k, traffic.first_from(ready - 66)), size))
            if best == k:
                break
        return best

    def frames(self, count):
        return count / MAX_FRAME

    def committed(self):
        """min(offered, CIR) over the window, in bytes."""
        return min(self.offered, self.cir * self.seconds / 8)

    def shortfall(self, name):
        return float(self.committed() - self.green[name]) / MAX_FRAME

    def excess(self, name):
        return float(self.yellow[name] - self.eir * self.seconds / 8) / MAX_FRAME


def compare(cir, eir, cf, cbs, ebs, traffic, smaller=False, skip=True, window=WINDOW):
    meters = {"sweep": SweepUnderTest(cir, eir, cbs, ebs, cf), "continuous": ContinuousMeter(cir, eir, cbs, ebs, cf)}
    if smaller:
        less = meters["sweep"].cfg["cir_inc"]
        meters["smaller"] = ContinuousMeter(cir, eir, (cbs * TOKENS - less) // TOKENS, ebs, cf)
    return Run(cir, eir, traffic, meters, skip, window)


def tolerances(run, cf):
    green = TOLERANCE + quantization(run.cir, run.seconds)
    yellow = TOLERANCE + quantization(run.eir, run.seconds) + (quantization(run.cir, run.seconds) if cf else 0)
    return green, yellow


def half_below(cir_inc, eir_inc, cf):
    """Bucket sizes half an increment under the minimum."""
    cbs, ebs = minimum_sizes(cir_inc, eir_inc, cf)
    if cbs:
        cbs = MAX_FRAME + cir_inc // (2 * TOKENS)
    if ebs:
        ebs = MAX_FRAME + (eir_inc + cf * cir_inc) // (2 * TOKENS)
    return cbs, ebs


MATRIX = [(cir, eir, cf, pattern) for cir in RATES for eir in (0, cir) for cf in (0, 1) for pattern in ("maximum", "mix")]


def label(case):
    cir, eir, cf, pattern = case
    return f"cir{cir}-eir{eir}-cf{cf}-{pattern}"


# -----------------------------------------------------------------------------
# Eight ports into one meter
# -----------------------------------------------------------------------------
# The eight ports are staggered, so frames meet the meter more often than once
# a sweep period. With one or two ports the continuous meter itself falls
# short of CIR at these bucket sizes (13 frames in 1,000 at 100 Mb/s with
# maximum frames), and the single-source tests below cover that case.
@pytest.mark.parametrize("case", MATRIX, ids=label)
def test_rate_at_minimum(case):
    cir, eir, cf, pattern = case
    cbs, ebs = minimum_sizes(rate_inc(cir), rate_inc(eir), cf)
    traffic = Traffic(PATTERNS[pattern], 8)
    assert traffic.rate > 3 * (cir + eir)
    run = compare(cir, eir, cf, cbs, ebs, traffic)
    green_tolerance, yellow_tolerance = tolerances(run, cf)

    assert abs(run.frames(run.green["sweep"] - run.green["continuous"])) <= green_tolerance
    assert abs(run.frames(run.yellow["sweep"] - run.yellow["continuous"])) <= yellow_tolerance
    assert abs(run.shortfall("sweep")) <= green_tolerance
    assert abs(run.excess("sweep")) <= yellow_tolerance


@pytest.mark.parametrize("case", MATRIX, ids=label)
def test_rate_below_minimum(case):
    cir, eir, cf, pattern = case
    cir_inc, eir_inc = rate_inc(cir), rate_inc(eir)
    cbs, ebs = half_below(cir_inc, eir_inc, cf)
    assert not config_ok({"cir_inc": cir_inc, "eir_inc": eir_inc, "cbs": cbs, "ebs": ebs, "cf": cf, "cm": 0})
    run = compare(cir, eir, cf, cbs, ebs, Traffic(PATTERNS[pattern], 8))
    green_tolerance, _ = tolerances(run, cf)

    # The continuous meter keeps CIR at these sizes, so a loss is the sweep's.
    assert abs(run.shortfall("continuous")) <= green_tolerance

    # Half an increment is 34 bytes at 100 Mb/s and 3 bytes at 10 Mb/s, so
    # only the faster rates can lose more than the tolerance.
    if pattern == "maximum" and cir >= 100_000_000:
        assert run.shortfall("sweep") > green_tolerance
    else:
        assert run.frames(run.green["sweep"] - run.green["continuous"]) <= green_tolerance


# -----------------------------------------------------------------------------
# Design review example
# -----------------------------------------------------------------------------
class LongSweep(SweepMeter):
    """The sweep as first planned, one meter every eighth cycle."""
    period = 2048
    rate_bits = 24


def test_review_example():
    # CIR 1 Gb/s, CBS 3,000 bytes, 1,522-byte frames back to back from one port
    traffic = Traffic([1522], 1)
    meters = {"long": SweepUnderTest(10**9, 0, 3000, 0, 0, LongSweep),
              "sweep": SweepUnderTest(10**9, 0, 3000, 0, 0),
              "continuous": ContinuousMeter(10**9, 0, 3000, 0, 0)}
    run = Run(10**9, 0, traffic, meters)
    tolerance = TOLERANCE + quantization(10**9, run.seconds)

    # one green frame a period of 2,048 cycles, 557 Mb/s
    one_a_period = Fraction(1522 * 8 * CORE_HZ, 2048)
    assert abs(run.frames(run.green["long"] - one_a_period * run.seconds / 8)) <= tolerance
    assert run.shortfall("long") > 100

    # every frame green on the 512-cycle sweep, 987 Mb/s offered
    assert traffic.rate < 10**9
    assert run.green["sweep"] == run.green["continuous"] == run.offered
    assert abs(run.shortfall("sweep")) <= tolerance


# -----------------------------------------------------------------------------
# Single sources
# -----------------------------------------------------------------------------
SINGLE = [(cir, ports, pattern) for cir in (300_000_000, 500_000_000, 700_000_000, 900_000_000)
          for ports in (1, 2) for pattern in PATTERNS]


def single_label(case):
    cir, ports, pattern = case
    return f"cir{cir}-ports{ports}-{pattern}"


@pytest.mark.parametrize("case", SINGLE, ids=single_label)
def test_single_source_at_minimum(case):
    # At the minimum the sweep can fall well short of a continuous meter of
    # the same size (747 green frames against 941 for one port of maximum
    # frames at 700 Mb/s), but not below one whose bucket is an increment
    # smaller.
    cir, ports, pattern = case
    cbs, _ = minimum_sizes(rate_inc(cir), 0, 0)
    run = compare(cir, 0, 0, cbs, 0, Traffic(PATTERNS[pattern], ports, stagger=False), smaller=True)
    tolerance = TOLERANCE + quantization(cir, run.seconds)
    assert run.frames(run.green["sweep"] - run.green["smaller"]) >= -tolerance


@pytest.mark.parametrize("case", SINGLE, ids=single_label)
def test_single_source_at_two_frames(case):
    cir, ports, pattern = case
    cbs = 2 * MAX_FRAME + -(-rate_inc(cir) // TOKENS)
    run = compare(cir, 0, 0, cbs, 0, Traffic(PATTERNS[pattern], ports, stagger=False))
    tolerance = TOLERANCE + quantization(cir, run.seconds)
    assert abs(run.frames(run.green["sweep"] - run.green["continuous"])) <= tolerance
    assert abs(run.shortfall("sweep")) <= tolerance


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("cir,eir,cf,pattern,ports", [(10_000_000, 10_000_000, 1, "mix", 2),
                                                      (1_000_000, 0, 0, "maximum", 1),
                                                      (100_000_000, 50_000_000, 1, "maximum", 4)])
def test_skipping_changes_nothing(cir, eir, cf, pattern, ports):
    cbs, ebs = minimum_sizes(rate_inc(cir), rate_inc(eir), cf)
    fast = compare(cir, eir, cf, cbs, ebs, Traffic(PATTERNS[pattern], ports), window=30)
    slow = compare(cir, eir, cf, cbs, ebs, Traffic(PATTERNS[pattern], ports), skip=False, window=30)
    assert fast.skipped > 0 and slow.skipped == 0
    assert fast.updates < slow.updates
    assert (fast.green, fast.yellow, fast.seconds, fast.offered) == (slow.green, slow.yellow, slow.seconds, slow.offered)


def test_increments_until():
    for c, e, c_step, e_step, c_cap, e_cap, cf, need in [(0, 0, 7, 3, 50, 40, 1, 20), (10, 0, 7, 0, 50, 40, 1, 25),
                                                         (0, 5, 0, 4, 0, 40, 0, 30), (0, 0, 7, 3, 50, 40, 0, 45),
                                                         (49, 39, 1, 0, 50, 40, 1, 41), (0, 0, 0, 0, 10, 10, 1, 5)]:
        c_now, e_now, count = c, e, 0
        while max(c_now, e_now) < need and count < 1000:
            total = c_now + c_step
            c_now = min(total, c_cap)
            e_now = min(e_now + e_step + (total - c_now if cf else 0), e_cap)
            count += 1
        assert increments_until(c, e, c_step, e_step, c_cap, e_cap, cf, need) == (count if count < 1000 else None)
