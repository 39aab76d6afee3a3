# =============================================================================
# meter.py : sweep meter of the bandwidth profiles
# =============================================================================

from fractions import Fraction

# -----------------------------------------------------------------------------
# Sizes, as in switch_pkg
# -----------------------------------------------------------------------------
METERS        = 256
SWEEP_CYCLES  = 512            # every meter refilled once a period
TOKEN_SHIFT   = 12             # 4,096 tokens a byte
TOKENS        = 1 << TOKEN_SHIFT
RATE_W        = 22
BURST_W       = 20
BUCKET_W      = 32
COUNT_W       = 40
FRAME_BYTES_W = 11
MIN_BURST     = 1526
CORE_HZ       = 93_750_000

CONFIG_FIELDS = ("cir_inc", "eir_inc", "cbs", "ebs", "cf", "cm")
COLORS        = ("green", "yellow", "red")
COUNTERS      = tuple(f"{color}_{kind}" for color in COLORS for kind in ("frames", "bytes"))


# -----------------------------------------------------------------------------
# Rates and sizes
# -----------------------------------------------------------------------------
def rate_inc(bits_per_second, period=SWEEP_CYCLES):
    """Tokens a sweep period for a rate in b/s, rounded half up."""
    exact = Fraction(bits_per_second) * period * TOKENS / (8 * CORE_HZ)
    if exact < 0:
        raise ValueError(f"negative rate {bits_per_second}")
    return int(exact + Fraction(1, 2))


def inc_rate(increment, period=SWEEP_CYCLES):
    """Rate in b/s that an increment gives, as an exact fraction."""
    return Fraction(increment * 8 * CORE_HZ, period * TOKENS)


def config_ok(cfg):
    """Minimum bucket sizes that a configuration write must meet (meter_cfg_ok)."""
    minimum = MIN_BURST << TOKEN_SHIFT
    if cfg["cir_inc"] and cfg["cbs"] << TOKEN_SHIFT < minimum + cfg["cir_inc"]:
        return False
    excess = cfg["eir_inc"] + (cfg["cir_inc"] if cfg["cf"] else 0)
    if (cfg["eir_inc"] or cfg["cf"]) and cfg["ebs"] << TOKEN_SHIFT < minimum + excess:
        return False
    return True


def minimum_sizes(cir_inc, eir_inc, cf):
    """Smallest CBS and EBS in whole bytes that config_ok accepts."""
    cbs = MIN_BURST + -(-cir_inc // TOKENS) if cir_inc else 0
    excess = eir_inc + (cir_inc if cf else 0)
    ebs = MIN_BURST + -(-excess // TOKENS) if eir_inc or cf else 0
    return cbs, ebs


def check_config(cfg, rate_bits=RATE_W):
    missing = [name for name in CONFIG_FIELDS if name not in cfg]
    unknown = [name for name in cfg if name not in CONFIG_FIELDS]
    if missing or unknown:
        raise ValueError(f"meter configuration: missing {missing}, unknown {unknown}")
    widths = {"cir_inc": rate_bits, "eir_inc": rate_bits, "cbs": BURST_W, "ebs": BURST_W, "cf": 1, "cm": 1}
    for name, width in widths.items():
        value = cfg[name]
        if not isinstance(value, int) or not 0 <= value < 1 << width:
            raise ValueError(f"meter configuration: {name} = {value!r} does not fit {width} bits")
    return {name: cfg[name] for name in CONFIG_FIELDS}


# -----------------------------------------------------------------------------
# Refills
# -----------------------------------------------------------------------------
def refill_once(cfg, c, e):
    """One MOP_REFILL, exactly as the pipeline computes it."""
    c_cap = cfg["cbs"] << TOKEN_SHIFT
    total = c + cfg["cir_inc"]
    c_next = min(total, c_cap)
    overflow = max(0, total - c_cap) if cfg["cf"] else 0
    e_next = min(e + cfg["eir_inc"] + overflow, cfg["ebs"] << TOKEN_SHIFT)
    return c_next, e_next


def refill(cfg, c, e, count):
    """Any number of refills at once.

    Capping at a bucket size commutes with adding a non-negative amount, so
    count refills cap once, and the tokens cut from C over all of them are
    C + count x CIR_INC less the final C.
    """
    if count <= 0:
        return c, e
    total = c + count * cfg["cir_inc"]
    c_next = min(total, cfg["cbs"] << TOKEN_SHIFT)
    overflow = total - c_next if cfg["cf"] else 0
    e_next = min(e + count * cfg["eir_inc"] + overflow, cfg["ebs"] << TOKEN_SHIFT)
    return c_next, e_next


# -----------------------------------------------------------------------------
# Meter table
# -----------------------------------------------------------------------------
class SweepMeter:
    """The 256 meters, bit-exact with the sweep and the meter pipeline.

    Cycles count core_clk from the last core reset release. Meter m has its
    slot in cycle period x k + spacing x m (spacing 2 for the 512-cycle sweep):
    MOP_INIT in period 0 and MOP_REFILL after it. An operation in cycle n
    follows every slot before n. Refills are applied lazily when a meter is
    next touched.
    """

    # Class attributes, so that a test can model a longer sweep.
    period = SWEEP_CYCLES
    rate_bits = RATE_W

    def __init__(self):
        self.spacing = self.period // METERS
        zero = dict.fromkeys(CONFIG_FIELDS, 0)
        self.config = [dict(zero) for _ in range(METERS)]
        self.c = [0] * METERS
        self.e = [0] * METERS
        self.counts = [dict.fromkeys(COUNTERS, 0) for _ in range(METERS)]
        self.slots_done = [0] * METERS
        self.cycle = 0

    # sweep slots
    def slot_cycle(self, index, period_number):
        return self.period * period_number + self.spacing * index

    def slots_before(self, index, cycle):
        first = self.spacing * index
        if cycle <= first:
            return 0
        return (cycle - first + self.period - 1) // self.period

    def core_reset(self):
        # Configuration, buckets and counters stay in the RAMs until the
        # start-up sweep reaches each meter.
        self.slots_done = [0] * METERS
        self.cycle = 0

    def _advance(self, cycle, index):
        if not 0 <= index < METERS:
            raise ValueError(f"meter index {index}")
        if cycle < self.cycle:
            raise ValueError(f"meter operation at cycle {cycle} after cycle {self.cycle}")
        self.cycle = cycle
        target = self.slots_before(index, cycle)
        done = self.slots_done[index]
        if target <= done:
            return
        if done == 0:
            self.c[index] = self.config[index]["cbs"] << TOKEN_SHIFT
            self.e[index] = self.config[index]["ebs"] << TOKEN_SHIFT
            self.counts[index] = dict.fromkeys(COUNTERS, 0)
            done = 1
        self.c[index], self.e[index] = refill(self.config[index], self.c[index], self.e[index], target - done)
        self.slots_done[index] = target

    def peek(self, cycle, index):
        """C and E in cycle, without advancing the meter."""
        target = self.slots_before(index, cycle)
        done = self.slots_done[index]
        c, e = self.c[index], self.e[index]
        if target > done and done == 0:
            c, e = self.config[index]["cbs"] << TOKEN_SHIFT, self.config[index]["ebs"] << TOKEN_SHIFT
            done = 1
        return refill(self.config[index], c, e, target - done)

    # meter operations
    def configure(self, cycle, index, cfg):
        """MOP_CFG_WRITE: new configuration, both buckets full, counters kept.

        The minimum sizes are the register block's check, so a configuration
        below them is written here as the meter unit would.
        """
        cfg = check_config(cfg, self.rate_bits)
        self._advance(cycle, index)
        self.config[index] = cfg
        self.c[index] = cfg["cbs"] << TOKEN_SHIFT
        self.e[index] = cfg["ebs"] << TOKEN_SHIFT

    def frame(self, cycle, index, nbytes, dei):
        """MOP_FRAME for a frame of nbytes = B = L + 4, destination address through FCS."""
        if not 0 < nbytes < 1 << FRAME_BYTES_W:
            raise ValueError(f"frame of {nbytes} bytes")
        self._advance(cycle, index)
        cfg = self.config[index]
        tokens = nbytes << TOKEN_SHIFT
        if not (cfg["cm"] and dei) and tokens <= self.c[index]:
            color = "green"
            self.c[index] -= tokens
        elif tokens <= self.e[index]:
            color = "yellow"
            self.e[index] -= tokens
        else:
            color = "red"
        counts = self.counts[index]
        mask = (1 << COUNT_W) - 1
        counts[color + "_frames"] = (counts[color + "_frames"] + 1) & mask
        counts[color + "_bytes"] = (counts[color + "_bytes"] + nbytes) & mask
        return color

    def read_config(self, cycle, index):
        """MOP_CFG_READ: the configuration and the buckets C and E in tokens."""
        self._advance(cycle, index)
        return dict(self.config[index]), self.c[index], self.e[index]

    def counters(self, cycle, index, clear=False):
        """MOP_CNT_READ, or MOP_CNT_CLEAR when clear: one snapshot of the six counters."""
        self._advance(cycle, index)
        snapshot = dict(self.counts[index])
        if clear:
            self.counts[index] = dict.fromkeys(COUNTERS, 0)
        return snapshot
