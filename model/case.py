# =============================================================================
# case.py : case loading, configuration defaults, traffic expansion
# =============================================================================

import json
import random
from fractions import Fraction

from model.packet import build, to_int, mac_int
from model.tables import RULE_BITS, RULE_ALIASES, PORT_RESET, METER_CONFIG_FIELDS, rule_encode, rule_decode, label_stack

NUM_PORTS = 8
FCS_FLAGS = ("good", "badfcs", "nofcs")
STEP_OPS = ("frame", "wait", "idle", "ipg", "ppm", "hold_rx", "link", "rxclk", "port_enable", "set_port",
            "inject", "rd", "write", "poll", "table", "counters", "core_reset", "board_reset")
ACCESS_OPS = ("rd", "write", "poll", "wait")
FLOW_KEYS = ("vid", "dmac", "mask", "group", "way", "valid", "labels", "label_ttl", "meter")
LABEL_RULE_FIELDS = ("label_count", "label_ttl_copy", "label_multicast", "label_refuse")
METERS = 256
METER_KEYS = ("index", "cir", "cir_inc", "eir", "eir_inc", "cbs", "ebs", "cf", "cm")
METER_WIDTHS = {"cir_inc": 22, "eir_inc": 22, "cbs": 20, "ebs": 20, "cf": 1, "cm": 1}
METER_TAGS = ("meter-short", "meter-long")
OAM_TAGS = ("oam-short", "oam-long")
OAM_STEP_OPS = ("play", "host_rx", "host_tx", "oam_table", "burst_read", "burst_write", "pin", "cable")


class CaseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------
def port_mask(value):
    if isinstance(value, list):
        mask = 0
        for port in value:
            mask |= 1 << to_int(port)
        return mask
    return to_int(value)


def port_settings(entry, base):
    settings = dict(base)
    for key, value in entry.items():
        if key in ("flood_mask",):
            settings[key] = port_mask(value)
        elif key in ("vid", "class", "group", "class_map", "cell_limit", "hr_quota"):
            settings[key] = to_int(value)
        elif key == "port_meter":
            settings[key] = meter_reference(value)
        elif key == "yellow_limit":
            settings[key] = to_int(value)
            if not 0 <= settings[key] <= 0xFFF:
                raise CaseError(f"yellow_limit {value} does not fit 12 bits")
        else:
            raise CaseError(f"unknown port setting {key}")
    return settings


def reset_port():
    cfg = PORT_RESET["PORT_CFG"]
    return {"vid": cfg & 0xFFF, "class": (cfg >> 12) & 3, "group": (cfg >> 16) & 0x7F,
            "class_map": PORT_RESET["CLASS_MAP"], "flood_mask": PORT_RESET["FLOOD_MASK"],
            "cell_limit": PORT_RESET["CELL_LIMIT"], "hr_quota": PORT_RESET["HR_QUOTA"],
            "port_meter": None, "yellow_limit": PORT_RESET["YELLOW_LIMIT"]}


# -----------------------------------------------------------------------------
# Meters
# -----------------------------------------------------------------------------
def meter_reference(entry):
    """Meter field of a flow entry or of PORT_METER; None (or absent) is disabled."""
    if entry is None:
        return None
    if not isinstance(entry, dict) or "index" not in entry or set(entry) - {"index", "per_class"}:
        raise CaseError(f"a meter field holds an index and an optional per_class: {entry}")
    index, per_class = to_int(entry["index"]), to_int(entry.get("per_class", 0))
    if not 0 <= index < METERS or per_class not in (0, 1):
        raise CaseError(f"meter field out of range: {entry}")
    return {"index": index, "per_class": per_class}


def meter_config(entry, extra=()):
    """Index and configuration of one meter; a rate in b/s is converted to its increment."""
    unknown = set(entry) - set(METER_KEYS) - set(extra)
    if unknown or "index" not in entry:
        raise CaseError(f"a meter holds an index and {', '.join(METER_KEYS[1:])}: {entry}")
    index = to_int(entry["index"])
    if not 0 <= index < METERS:
        raise CaseError(f"meter index {index} out of range")
    cfg = {}
    for name in ("cir", "eir"):
        if name in entry and name + "_inc" in entry:
            raise CaseError(f"meter {index}: give {name} or {name}_inc, not both")
        if name in entry:
            from model.meter import rate_inc
            cfg[name + "_inc"] = rate_inc(to_int(entry[name]))
        else:
            cfg[name + "_inc"] = to_int(entry.get(name + "_inc", 0))
    for name in ("cbs", "ebs", "cf", "cm"):
        cfg[name] = to_int(entry.get(name, 0))
    for name, width in METER_WIDTHS.items():
        if not 0 <= cfg[name] < 1 << width:
            raise CaseError(f"meter {index}: {name} = {cfg[name]} does not fit {width} bits")
    return index, {name: cfg[name] for name in METER_CONFIG_FIELDS}


def config_accepted(cfg):
    from model.meter import config_ok
    return config_ok(cfg)


def flow_entry(entry):
    unknown = set(entry) - set(FLOW_KEYS)
    if unknown:
        raise CaseError(f"unknown flow fields {sorted(unknown)}")
    try:
        stack = label_stack(entry.get("labels", []), entry.get("label_ttl", 0))
    except ValueError as error:
        raise CaseError(f"flow {entry['dmac']}: {error}")
    return {"vid": to_int(entry.get("vid", 1)), "dmac": mac_int(entry["dmac"]),
            "mask": port_mask(entry["mask"]), "group": to_int(entry.get("group", 0)),
            "way": entry.get("way"), "valid": int(entry.get("valid", 1)), "stack": stack,
            "meter": meter_reference(entry.get("meter"))}


def rule_entry(entry):
    entry = {RULE_ALIASES.get(k, k): v for k, v in entry.items()}
    fields = {k: v for k, v in entry.items() if k in RULE_BITS}
    unknown = set(entry) - set(RULE_BITS) - {"group", "port", "ports"}
    if unknown:
        raise CaseError(f"unknown rule fields {sorted(unknown)}")
    return rule_decode(rule_encode(fields))


def load_config(raw):
    ports_raw = raw.get("ports", {})
    common = port_settings(ports_raw.get("all", {}), reset_port())
    ports = [port_settings(ports_raw.get(str(p), {}), common) for p in range(NUM_PORTS)]
    for key in ("port_meter", "yellow_limit"):
        for port, value in raw.get(key, {}).items():
            if str(port) not in [str(p) for p in range(NUM_PORTS)]:
                raise CaseError(f"{key}: no port {port}")
            ports[int(port)] = port_settings({key: value}, ports[int(port)])

    meters = {}
    for entry in raw.get("meters", []):
        index, cfg = meter_config(entry)
        if index in meters:
            raise CaseError(f"meter {index} configured twice")
        if not config_accepted(cfg):
            raise CaseError(f"meter {index} is below the minimum bucket sizes, which the register block refuses")
        meters[index] = cfg

    flows = [flow_entry(entry) for entry in raw.get("flows", [])]

    rules = {}
    for entry in raw.get("rules", []):
        fields = rule_entry(entry)
        targets = entry.get("ports", [entry.get("port")])
        for port in targets:
            rules[(to_int(entry.get("group", 0)), to_int(port))] = fields

    ref_ppm = to_int(raw.get("ref_ppm", 0))
    if abs(ref_ppm) > 100:
        raise CaseError("ref_ppm outside -100..100")

    return {
        "ports": ports,
        "flows": flows,
        "rules": rules,
        "port_enable": to_int(raw.get("port_enable", 0xFF)),
        "link_down": [to_int(p) for p in raw.get("link_down", [])],
        "ppm": {int(p): to_int(v) for p, v in raw.get("ppm", {}).items()},
        "ref_ppm": ref_ppm,
        "meters": meters,
    }


# -----------------------------------------------------------------------------
# Traffic
# -----------------------------------------------------------------------------
def by_port(value, port):
    if isinstance(value, dict):
        if "by_port" in value:
            return value["by_port"][port]
        return {key: by_port(item, port) for key, item in value.items()}
    if isinstance(value, list):
        return [by_port(item, port) for item in value]
    return value


def frame_lengths(spec, rng):
    length = spec.get("len")
    if isinstance(length, dict):
        return [rng.randint(to_int(length["min"]), to_int(length["max"]))]
    if isinstance(length, list):
        return [to_int(item) for item in length]
    return [length]


def split_flags(text):
    flags = [flag.strip() for flag in text.split(",") if flag.strip()]
    fcs = [flag for flag in flags if flag in FCS_FLAGS]
    extra = [flag for flag in flags if flag not in FCS_FLAGS]
    if len(fcs) > 1 or any(flag != "rxer" for flag in extra):
        raise CaseError(f"bad frame flags {text!r}")
    return (fcs[0] if fcs else "good"), "rxer" in extra


def ports_of(spec):
    if "ports" in spec:
        ports = spec["ports"]
        return list(range(NUM_PORTS)) if ports == "all" else [to_int(p) for p in ports]
    return [to_int(spec["port"])]


def expand_frames(spec, state):
    rng = state.setdefault("rng", random.Random(to_int(spec.get("seed", 1))))
    if "seed" in spec:
        rng.seed(to_int(spec["seed"]))
    fcs, rxer = split_flags(spec.get("flags", "good"))
    steps = []
    for _ in range(to_int(spec.get("repeat", 1))):
        for length in frame_lengths(spec, rng):
            for port in ports_of(spec):
                builder = by_port({k: v for k, v in spec.items()
                                   if k not in ("port", "ports", "repeat", "flags", "seed")}, port)
                if length is not None:
                    builder["len"] = length
                state["serial"] += 1
                steps.append({"op": "frame", "port": port, "fcs": fcs, "rxer": rxer,
                              "data": frame_bytes(builder, port, state["serial"]), "serial": state["serial"]})
    return steps


def frame_bytes(builder, port, serial):
    if "ccm" in builder or "cfm" in builder:
        return cfm_build(builder, port, serial)
    return build(builder, port, serial)


def expand_step(step, state):
    if len(step) == 1 and next(iter(step)) in OAM_STEP_OPS:
        return oam_step(step, state)
    if len(step) != 1 or next(iter(step)) not in STEP_OPS:
        raise CaseError(f"bad traffic step {step}")
    op, arg = next(iter(step.items()))
    if op == "frame":
        return expand_frames(arg, state)
    if op in ("wait", "idle"):
        return [{"op": op, "ns": to_int(arg)}]
    if op in ("ipg", "ppm", "hold_rx"):
        key = {"ipg": "bytes", "ppm": "value", "hold_rx": "bytes"}[op]
        return [{"op": op, "port": port, key: to_int(arg[key])} for port in ports_of(arg)]
    if op in ("link", "rxclk"):
        steps = [{"op": op, "port": port, "state": arg["state"]} for port in ports_of(arg)]
        return port_landings(op, arg, steps, state)
    if op == "port_enable":
        if isinstance(arg, dict):
            return port_landings(op, arg, [{"op": op, "mask": port_mask(arg["mask"])}], state)
        return [{"op": op, "mask": port_mask(arg)}]
    if op == "set_port":
        settings = {k: v for k, v in arg.items() if k not in ("port", "ports")}
        return [{"op": op, "port": port, "settings": settings} for port in ports_of(arg)]
    if op == "inject":
        return [{"op": op, "target": arg["target"], "double": bool(arg.get("double", False))}]
    if op == "rd":
        return [{"op": op, "addr": to_int(arg["addr"]), "label": arg["label"], "expect": arg.get("expect")}]
    if op == "write":
        return [{"op": op, "addr": to_int(arg["addr"]), "value": to_int(arg["value"])}]
    if op == "poll":
        return [{"op": op, "addr": to_int(arg["addr"]), "mask": to_int(arg["mask"]),
                 "value": to_int(arg["value"]), "timeout": to_int(arg.get("timeout", 1000000))}]
    if op == "table":
        return [table_step(arg)]
    if op == "counters":
        return [{"op": op, "prefix": str(arg)}]
    options = arg if isinstance(arg, dict) else {}
    unknown = set(options) - {"mid_traffic", "during", "first", "release"}
    if unknown or (op == "board_reset" and "during" in options):
        raise CaseError(f"bad {op} options {sorted(options)}")
    return [{"op": op, "mid_traffic": bool(options.get("mid_traffic")),
             "during": access_steps(options.get("during", []), state),
             "first": access_steps(options.get("first", []), state),
             "release": release_access(options.get("release"), state)}]


def table_step(arg):
    """One flow entry, rule or meter written through the table registers in mid-traffic, or one entry read."""
    if isinstance(arg, dict) and "code" in arg:
        rest = {key: value for key, value in arg.items() if key != "code"}
        if "flow" not in rest or to_int(arg["code"]) not in (0, 2):
            raise CaseError(f"code 0 or 2 goes with a flow write: {arg}")
        return dict(table_step(rest), code=to_int(arg["code"]))
    if isinstance(arg, dict) and len(arg) == 2 and "words" in arg:
        kind = next(key for key in arg if key != "words")
        if kind not in ("flow", "rule"):
            raise CaseError(f"words goes with a flow or a rule: {arg}")
        given = set(arg[kind]) - ({"way"} if kind == "flow" else {"group", "port"})
        return dict(table_step({kind: arg[kind]}), words=data_words(arg["words"], kind), given=sorted(given))
    if not isinstance(arg, dict) or len(arg) != 1 or next(iter(arg)) not in ("flow", "rule", "meter", "read"):
        raise CaseError(f"a table step holds one flow, one rule, one meter or one read: {arg}")
    kind, entry = next(iter(arg.items()))
    if kind == "read":
        return {"op": "table", "read": table_read(entry)}
    if kind == "flow":
        flow = flow_entry(entry)
        return {"op": "table", "flow": flow, "code": 2 if flow["meter"] else 0}
    if kind == "meter":
        index, cfg = meter_config(entry, extra=("expect_error",))
        refused = bool(to_int(entry.get("expect_error", 0)))
        if config_accepted(cfg) == refused:
            raise CaseError(f"meter {index}: expect_error is {int(refused)} but the configuration is "
                            f"{'accepted' if refused else 'refused'} by the minimum sizes")
        return {"op": "table", "meter": {"index": index, "cfg": cfg, "refused": refused}}
    return {"op": "table", "rule": rule_target(entry, fields=rule_entry(entry))}


def rule_target(entry, **extra):
    if not isinstance(entry, dict) or "ports" in entry or "port" not in entry:
        raise CaseError(f"a table step names the rule of one port: {entry}")
    return dict({"group": to_int(entry.get("group", 0)), "port": to_int(entry["port"])}, **extra)


def data_words(words, kind):
    """TBL_DATA words written ahead of the command; the others keep what earlier accesses left."""
    used = (0, 1, 2, 5, 6, 7) if kind == "flow" else (0, 1, 2, 3, 4)
    if not isinstance(words, list) or any(word not in used for word in words) or len(set(words)) != len(words):
        raise CaseError(f"words of a {kind} are TBL_DATA{', TBL_DATA'.join(map(str, used))}, each once: {words}")
    return sorted(words)


def table_read(entry):
    """Flow entry by VID, DMAC and optional way, rule by group and port, or a meter's configuration or counters."""
    if isinstance(entry, dict) and ("meter" in entry or "meter_counters" in entry):
        return meter_read(entry)
    if isinstance(entry, dict) and "code" in entry:
        rest = {key: value for key, value in entry.items() if key != "code"}
        if "flow" not in rest or to_int(entry["code"]) not in (0, 2):
            raise CaseError(f"code 0 or 2 goes with a flow read: {entry}")
        return dict(table_read(rest), code=to_int(entry["code"]))
    if not isinstance(entry, dict) or len(entry) != 1 or next(iter(entry)) not in ("flow", "rule"):
        raise CaseError(f"a table read names one flow or one rule: {entry}")
    kind, target = next(iter(entry.items()))
    if kind == "rule":
        if set(target) - {"group", "port"}:
            raise CaseError(f"a rule read names a group and a port: {target}")
        return {"rule": rule_target(target)}
    if not isinstance(target, dict) or "dmac" not in target or set(target) - {"vid", "dmac", "way"}:
        raise CaseError(f"a flow read names a VID, a DMAC and optionally a way: {target}")
    return {"flow": {"vid": to_int(target.get("vid", 1)), "dmac": mac_int(target["dmac"]), "way": target.get("way")},
            "code": 0}


def meter_read(entry):
    """Configuration read (table code 3), or counter snapshot (code 4, or 5 with clear)."""
    kind = "meter" if "meter" in entry else "meter_counters"
    allowed = {kind, "label"} | ({"clear"} if kind == "meter_counters" else set())
    if "meter" in entry and "meter_counters" in entry or set(entry) - allowed:
        raise CaseError(f"a meter read names one meter, with clear for counters and an optional label: {entry}")
    index = to_int(entry[kind])
    if not 0 <= index < METERS:
        raise CaseError(f"meter index {index} out of range")
    read = {"kind": kind, "index": index, "clear": bool(to_int(entry.get("clear", 0)))}
    if "label" in entry:
        read["label"] = str(entry["label"])
    return {"meter": read}


def access_steps(raw, state):
    """Register accesses placed inside a reset sequence."""
    steps = []
    for step in raw:
        if len(step) != 1 or next(iter(step)) not in ACCESS_OPS:
            raise CaseError(f"only {', '.join(ACCESS_OPS)} may be placed in a reset: {step}")
        steps.extend(expand_step(step, state))
    return steps


# -----------------------------------------------------------------------------
# Landings in the first cycle after a reset
# -----------------------------------------------------------------------------
def release_access(raw, state):
    """One register access landed in a chosen cycle after a board or core reset."""
    if raw is None:
        return None
    access = {key: value for key, value in raw.items() if key != "cycle"}
    if len(access) != 1 or next(iter(access)) not in ("rd", "write"):
        raise CaseError(f"a release holds one rd or write and an optional cycle: {raw}")
    return {"cycle": to_int(raw.get("cycle", 1)), "steps": access_steps([access], state)}


def port_landings(op, arg, steps, state):
    """Frames landed at receive-side releases and transmit checks of a port state step."""
    unknown = set(arg) - {"mask", "port", "ports", "state", "release", "tx_release"}
    if unknown:
        raise CaseError(f"bad {op} options {sorted(unknown)}")
    if ("release" in arg or "tx_release" in arg) and len(steps) != 1:
        raise CaseError(f"a {op} step with landings names one port")
    frames = []
    for raw in arg.get("release", []):
        if "frame" not in raw or set(raw) - {"frame", "cycle"}:
            raise CaseError(f"a release lists frame steps with an optional cycle: {raw}")
        cycle = to_int(raw.get("cycle", 1))
        frames.extend(dict(frame, land_cycle=cycle) for frame in expand_frames(raw["frame"], state))
    ports = [frame["port"] for frame in frames]
    if len(set(ports)) != len(ports):
        raise CaseError(f"{op}: one landed frame a port")
    tx_ports = ports_of({"ports": arg["tx_release"]}) if "tx_release" in arg else []
    if frames or tx_ports:
        steps[0] = dict(steps[0], release=frames, tx_release=tx_ports)
    return steps


def load(path):
    with open(path) as handle:
        raw = json.load(handle)
    for key in ("name", "description", "tags", "config", "traffic"):
        if key not in raw:
            raise CaseError(f"{path}: missing {key}")
    state = {"serial": 0}
    oam = None
    if "oam" in raw["config"]:
        oam = load_oam(raw["config"]["oam"])
        state["peers"] = oam["peers"]
    steps = []
    for step in raw["traffic"]:
        steps.extend(expand_step(step, state))
    config = load_config({key: value for key, value in raw["config"].items() if key != "oam"})
    if oam is not None:
        config["oam"] = oam
    if uses_labels(config, steps) and "mpls" not in raw["tags"]:
        raise CaseError(f"{path}: label stacks or label rules need the tag mpls")
    check_meter_tags(path, raw["tags"], uses_meters(config, steps))
    check_oam_tags(path, raw["tags"], oam is not None or any(step["op"] in OAM_STEP_OPS for step in steps))
    return {"name": raw["name"], "description": raw["description"], "tags": list(raw["tags"]),
            "config": config, "steps": steps, "require": raw.get("require", [])}


def uses_labels(config, steps=()):
    flows = config["flows"] + [step["flow"] for step in steps if step["op"] == "table" and "flow" in step]
    rules = list(config["rules"].values())
    rules += [step["rule"]["fields"] for step in steps if step["op"] == "table" and "rule" in step]
    stacks = any(flow["stack"] != label_stack() for flow in flows)
    controls = any(rule[name] for rule in rules for name in LABEL_RULE_FIELDS)
    return stacks or controls


def uses_meters(config, steps=()):
    flows = config["flows"] + [step["flow"] for step in steps if step["op"] == "table" and "flow" in step]
    tables = [step for step in steps if step["op"] == "table" and ("meter" in step or "meter" in step.get("read", {})
                                                                   or 2 in (step.get("code"),
                                                                            step.get("read", {}).get("code")))]
    ports = [settings for settings in config["ports"]
             if settings["port_meter"] or settings["yellow_limit"] != PORT_RESET["YELLOW_LIMIT"]]
    changes = [step for step in steps
               if step["op"] == "set_port" and {"port_meter", "yellow_limit"} & set(step["settings"])]
    return bool(config["meters"] or tables or ports or changes or any(flow["meter"] for flow in flows))


def check_meter_tags(path, tags, metered):
    """A case with meters runs only under the meter runner, which takes the tags meter-short and meter-long.

    A case tagged oam as well runs under the OAM runner, which binds both
    monitors, and carries neither meter-short nor meter-long.
    """
    if metered and "meter" not in tags:
        raise CaseError(f"{path}: meters, meter fields, PORT_METER, YELLOW_LIMIT or meter table steps "
                        f"need the tag meter")
    if "meter" in tags and "oam" in tags:
        if any(tag in tags for tag in METER_TAGS):
            raise CaseError(f"{path}: a case tagged oam and meter runs under the OAM runner only, "
                            f"without {' or '.join(METER_TAGS)}")
    elif "meter" in tags and sum(tag in tags for tag in METER_TAGS) != 1:
        raise CaseError(f"{path}: a case tagged meter carries exactly one of {', '.join(METER_TAGS)}")
    if "meter" in tags and ("short" in tags or "long" in tags):
        raise CaseError(f"{path}: a case tagged meter runs under the meter runner only, "
                        f"not with the tag short or long")


def check_oam_tags(path, tags, oam):
    """A case with service OAM runs only under the OAM runner, which takes the tags oam-short and oam-long."""
    if oam and "oam" not in tags:
        raise CaseError(f"{path}: an oam configuration or OAM steps need the tag oam")
    if "oam" in tags and sum(tag in tags for tag in OAM_TAGS) != 1:
        raise CaseError(f"{path}: a case tagged oam carries exactly one of {', '.join(OAM_TAGS)}")
    if "oam" in tags and ("short" in tags or "long" in tags):
        raise CaseError(f"{path}: a case tagged oam runs under the OAM runner only, "
                        f"not with the tags short or long")


# -----------------------------------------------------------------------------
# Service OAM configuration
# -----------------------------------------------------------------------------
MEP_KEYS = ("index", "port", "vid", "mel", "mepid", "interval", "pcp", "tpid", "rdi", "enable", "maid")
REMOTE_KEYS = ("index", "mep", "mepid", "enable")
PEER_KEYS = ("port", "vid", "tpid", "pcp", "mel", "mepid", "maid", "interval", "rdi", "port_status", "if_status",
             "src", "dst", "seq", "seq_step", "period_ns", "first_tlv", "tlvs", "end", "opcode")
CCM_KEYS = ("mel", "opcode", "rdi", "interval", "seq", "mepid", "maid", "port_status", "if_status", "first_tlv",
            "tlvs", "end")
CFM_KEYS = ("mel", "opcode", "flags", "first_tlv", "body")
TICK_NS = Fraction(1_000_000_000, 1_200)
# host frames are built as if from a ninth port, so their pattern differs from every port's
HOST_PORT = 8


def maid_bytes(spec):
    """48-byte MAID: hex, {icc: 13 characters} (ITU-T Y.1731), {ma} or {md, ma} character strings (802.1Q)."""
    if isinstance(spec, str):
        data = bytes.fromhex(spec.replace(" ", ""))
    elif isinstance(spec, dict) and set(spec) == {"icc"}:
        icc = spec["icc"].encode()
        if len(icc) != 13:
            raise CaseError(f"an ICC-based MEG ID holds 13 characters: {spec}")
        data = bytes([1, 32, 13]) + icc
    elif isinstance(spec, dict) and "ma" in spec and set(spec) <= {"md", "ma"}:
        ma = spec["ma"].encode()
        md = spec.get("md", "").encode()
        data = (bytes([4, len(md)]) + md if md else bytes([1])) + bytes([2, len(ma)]) + ma
    else:
        raise CaseError(f"a MAID is hex, {{icc}} or {{md, ma}}: {spec}")
    if len(data) > 48:
        raise CaseError(f"MAID of {len(data)} bytes")
    return data + bytes(48 - len(data))


def ranged(entry, key, default, low, high, what):
    value = to_int(entry.get(key, default))
    if not low <= value <= high:
        raise CaseError(f"{what}: {key} = {value} outside {low}..{high}")
    return value


def mep_entry(entry):
    unknown = set(entry) - set(MEP_KEYS)
    if unknown or "index" not in entry:
        raise CaseError(f"a local MEP holds {', '.join(MEP_KEYS)}: {entry}")
    what = f"MEP {entry['index']}"
    rdi = entry.get("rdi", "auto")
    tpid = to_int(entry.get("tpid", 0x8100))
    if tpid not in (0x8100, 0x88A8):
        raise CaseError(f"{what}: TPID 0x8100 or 0x88A8")
    if rdi != "auto" and to_int(rdi) not in (0, 1):
        raise CaseError(f"{what}: rdi is auto, 0 or 1")
    return {"index": ranged(entry, "index", 0, 0, 63, what),
            "port": ranged(entry, "port", 0, 0, NUM_PORTS - 1, what),
            "vid": ranged(entry, "vid", 0, 0, 4095, what),
            "mel": ranged(entry, "mel", 0, 0, 7, what),
            "mepid": ranged(entry, "mepid", 1, 1, 8191, what),
            "interval": ranged(entry, "interval", 1, 0, 7, what),
            "pcp": ranged(entry, "pcp", 0, 0, 7, what),
            "tpid_s": int(tpid == 0x88A8),
            "rdi_auto": int(rdi == "auto"),
            "rdi_host": 0 if rdi == "auto" else to_int(rdi),
            "enable": ranged(entry, "enable", 1, 0, 1, what),
            "maid": maid_bytes(entry.get("maid", "00"))}


def remote_entry(entry):
    unknown = set(entry) - set(REMOTE_KEYS)
    if unknown or "index" not in entry:
        raise CaseError(f"a remote MEP entry holds {', '.join(REMOTE_KEYS)}: {entry}")
    what = f"remote entry {entry['index']}"
    return {"index": ranged(entry, "index", 0, 0, 255, what), "mep": ranged(entry, "mep", 0, 0, 63, what),
            "mepid": ranged(entry, "mepid", 0, 0, 8191, what), "enable": ranged(entry, "enable", 1, 0, 1, what)}


def peer_entry(name, entry, base=None):
    """A remote MEP played at the pins; base holds the settings that entry changes."""
    unknown = set(entry) - set(PEER_KEYS)
    if unknown:
        raise CaseError(f"peer {name}: unknown keys {sorted(unknown)}")
    peer = dict(base or {"vid": 0, "tpid": 0x8100, "pcp": 0, "mel": 0, "interval": 1, "rdi": 0,
                         "port_status": 2, "if_status": 1, "seq_step": 1, "first_tlv": 70, "tlvs": "",
                         "end": 1, "opcode": 1, "period_ns": None, "dst": None, "src": None})
    for key, value in entry.items():
        if key == "maid":
            peer[key] = maid_bytes(value)
        elif key in ("port_status", "if_status"):
            peer[key] = None if value is None else to_int(value)
        elif key in ("tlvs",):
            peer[key] = str(value)
        elif key in ("src", "dst"):
            peer[key] = mac_int(value)
        elif key == "period_ns":
            peer[key] = to_int(value)
        else:
            peer[key] = to_int(value)
    for key in ("port", "mepid", "maid"):
        if key not in peer:
            raise CaseError(f"peer {name} needs {key}")
    if not 0 <= peer["port"] < NUM_PORTS:
        raise CaseError(f"peer {name}: no port {peer['port']}")
    return peer


def load_oam(raw):
    unknown = set(raw) - {"mac", "trap", "local_cell_limit", "meps", "remotes", "peers"}
    if unknown:
        raise CaseError(f"unknown oam keys {sorted(unknown)}")
    mac, trap = [0] * NUM_PORTS, [0] * NUM_PORTS
    for port, value in raw.get("mac", {}).items():
        mac[int(port)] = mac_int(value)
    for port, kinds in raw.get("trap", {}).items():
        if set(kinds) - {"slow", "lldp"}:
            raise CaseError(f"trap of port {port} lists slow and lldp: {kinds}")
        trap[int(port)] = int("slow" in kinds) | int("lldp" in kinds) << 1
    limit = to_int(raw.get("local_cell_limit", 64))
    if not 0 <= limit <= 0xFFF:
        raise CaseError(f"local_cell_limit {limit} does not fit 12 bits")
    meps = [mep_entry(entry) for entry in raw.get("meps", [])]
    remotes = [remote_entry(entry) for entry in raw.get("remotes", [])]
    for kind, items in (("MEP", meps), ("remote entry", remotes)):
        indices = [item["index"] for item in items]
        if len(set(indices)) != len(indices):
            raise CaseError(f"a {kind} configured twice")
    peers = {name: peer_entry(name, entry) for name, entry in raw.get("peers", {}).items()}
    return {"mac": mac, "trap": trap, "local_cell_limit": limit, "meps": meps, "remotes": remotes, "peers": peers}


# -----------------------------------------------------------------------------
# CFM frames
# -----------------------------------------------------------------------------
def ccm_pdu(fields):
    """CFM header and CCM PDU from the common CFM header to the End TLV."""
    data = bytes([fields["mel"] << 5, fields["opcode"], (fields["rdi"] & 1) << 7 | fields["interval"] & 7,
                  fields["first_tlv"]])
    data += (fields["seq"] & 0xFFFFFFFF).to_bytes(4, "big") + fields["mepid"].to_bytes(2, "big") + fields["maid"]
    data += bytes(16)
    if fields.get("port_status") is not None:
        data += bytes([2, 0, 1, fields["port_status"]])
    if fields.get("if_status") is not None:
        data += bytes([4, 0, 1, fields["if_status"]])
    data += bytes.fromhex(fields.get("tlvs", "").replace(" ", ""))
    if fields.get("end", 1):
        data += bytes([0])
    return data


def ccm_fields(raw, base=None):
    fields = dict(base or {"mel": 0, "opcode": 1, "rdi": 0, "interval": 1, "seq": 0, "mepid": 1,
                           "maid": bytes(48), "port_status": 2, "if_status": 1, "first_tlv": 70, "tlvs": "",
                           "end": 1})
    for key, value in raw.items():
        if key not in CCM_KEYS:
            raise CaseError(f"unknown ccm key {key}")
        if key == "maid":
            fields[key] = maid_bytes(value)
        elif key in ("port_status", "if_status"):
            fields[key] = None if value is None else to_int(value)
        elif key == "tlvs":
            fields[key] = str(value)
        else:
            fields[key] = to_int(value)
    return fields


def cfm_build(builder, port, serial):
    """A frame whose payload is a CCM (key ccm) or another CFM PDU (key cfm) behind its tags."""
    spec = {key: value for key, value in builder.items() if key not in ("ccm", "cfm")}
    if "ccm" in builder and "cfm" in builder:
        raise CaseError("a frame holds a ccm or a cfm PDU, not both")
    if "ccm" in builder:
        fields = ccm_fields(builder["ccm"])
        pdu, mel = ccm_pdu(fields), fields["mel"]
    else:
        raw = builder["cfm"]
        unknown = set(raw) - set(CFM_KEYS)
        if unknown:
            raise CaseError(f"unknown cfm keys {sorted(unknown)}")
        mel = to_int(raw.get("mel", 0))
        pdu = bytes([mel << 5, to_int(raw.get("opcode", 3)), to_int(raw.get("flags", 0)),
                     to_int(raw.get("first_tlv", 0))]) + bytes.fromhex(str(raw.get("body", "00")).replace(" ", ""))
    eth = dict(spec.get("eth", {}))
    eth.setdefault("dst", f"0x{0x0180C2000030 | mel:012x}")
    eth["type"] = "0x8902"
    spec["eth"] = eth
    spec["payload"] = pdu.hex()
    header = 14 + 4 * len(spec.get("vlan", []))
    spec.setdefault("len", max(64, header + len(pdu) + 4))
    return build(spec, port, serial)


def peer_ccm(peer, seq):
    fields = {key: peer[key] for key in CCM_KEYS if key != "seq"}
    fields["seq"] = seq
    dst = peer["dst"] if peer["dst"] is not None else 0x0180C2000030 | peer["mel"]
    src = peer["src"] if peer["src"] is not None else 0x020000000F00 | peer["port"]
    data = dst.to_bytes(6, "big") + src.to_bytes(6, "big")
    if peer["vid"]:
        data += peer["tpid"].to_bytes(2, "big") + (peer["pcp"] << 13 | peer["vid"]).to_bytes(2, "big")
    data += (0x8902).to_bytes(2, "big") + ccm_pdu(fields)
    return data + bytes(max(0, 60 - len(data)))


# -----------------------------------------------------------------------------
# Service OAM steps
# -----------------------------------------------------------------------------
def peer_period(peer):
    if peer["period_ns"] is not None:
        return Fraction(peer["period_ns"])
    ticks = {1: 4, 2: 12, 3: 120, 4: 1_200, 5: 12_000, 6: 72_000, 7: 720_000}.get(peer["interval"])
    if ticks is None:
        raise CaseError(f"a peer with interval code {peer['interval']} needs period_ns")
    return ticks * TICK_NS


def play_windows(name, windows, state):
    """CCMs of one peer over its windows, each [from, to] or {from, to, <peer settings>}."""
    peers = state.get("peers", {})
    if name not in peers:
        raise CaseError(f"play names no peer {name}")
    sequence = state.setdefault("peer_seq", {})
    events = []
    for window in windows:
        if isinstance(window, list) and len(window) == 2:
            start, stop, changes = to_int(window[0]), to_int(window[1]), {}
        elif isinstance(window, dict) and "from" in window and "to" in window:
            start, stop = to_int(window["from"]), to_int(window["to"])
            changes = {key: value for key, value in window.items() if key not in ("from", "to")}
        else:
            raise CaseError(f"a window of peer {name} is [from, to] or {{from, to, settings}}: {window}")
        peer = peer_entry(name, changes, peers[name])
        if "seq" in changes:
            sequence[name] = peer["seq"]
        period = peer_period(peer)
        k = 0
        while start + k * period < stop:
            at = int(start + k * period)
            seq = sequence.get(name, peer.get("seq", 0))
            sequence[name] = (seq + peer["seq_step"]) & 0xFFFFFFFF
            state["serial"] += 1
            events.append((at, {"op": "frame", "port": peer["port"], "fcs": "good", "rxer": False,
                                "data": peer_ccm(peer, seq), "serial": state["serial"], "peer": name, "seq": seq}))
            k += 1
    return events


def oam_step(step, state):
    op, arg = next(iter(step.items()))
    if op == "play":
        unknown = set(arg) - {"ns", "peers", "steps", "label"}
        if unknown or "ns" not in arg:
            raise CaseError(f"a play holds ns, peers and steps: {sorted(arg)}")
        events = []
        for name, windows in arg.get("peers", {}).items():
            events += play_windows(name, windows, state)
        for item in arg.get("steps", []):
            if not isinstance(item, list) or len(item) != 2:
                raise CaseError(f"a timed step is [ns, step]: {item}")
            if next(iter(item[1])) in ("play", "idle", "counters", "core_reset", "board_reset", "poll"):
                raise CaseError(f"a play cannot hold {next(iter(item[1]))}")
            events += [(to_int(item[0]), sub) for sub in expand_step(item[1], state)]
        ns = to_int(arg["ns"])
        if any(at < 0 or at > ns for at, _ in events):
            raise CaseError(f"a play step lies outside 0..{ns} ns")
        order = sorted(range(len(events)), key=lambda k: (events[k][0], k))
        return [{"op": "play", "ns": ns, "label": str(arg.get("label", "play")), "events": [events[k] for k in order]}]
    if op == "host_rx":
        unknown = set(arg) - {"label", "mode", "extra"}
        if unknown or "label" not in arg:
            raise CaseError(f"host_rx holds label, mode and extra: {arg}")
        mode = arg.get("mode", "burst")
        if isinstance(mode, list):
            mode = ",".join(str(to_int(item)) for item in mode)
        return [{"op": op, "label": str(arg["label"]), "mode": str(mode), "extra": to_int(arg.get("extra", 0))}]
    if op == "host_tx":
        unknown = set(arg) - {"mask", "frame", "mode", "label", "timeout", "wait"}
        if unknown or "frame" not in arg or "label" not in arg:
            raise CaseError(f"host_tx holds mask, frame, mode, label, timeout and wait: {arg}")
        state["serial"] += 1
        data = frame_bytes(dict(arg["frame"]), HOST_PORT, state["serial"])
        return [{"op": op, "mask": port_mask(arg.get("mask", 0)), "data": data, "serial": state["serial"],
                 "mode": arg.get("mode", "burst"), "label": str(arg["label"]),
                 "timeout": to_int(arg.get("timeout", 2_000_000)), "wait": bool(arg.get("wait", True))}]
    if op == "oam_table":
        if not isinstance(arg, dict) or len(arg) != 1:
            raise CaseError(f"an oam_table step holds one mep, remote, maid or read: {arg}")
        kind, entry = next(iter(arg.items()))
        if kind == "mep":
            return [{"op": op, "mep": mep_entry(entry)}]
        if kind == "remote":
            return [{"op": op, "remote": remote_entry(entry)}]
        if kind == "maid":
            if set(entry) - {"mep", "maid"}:
                raise CaseError(f"a maid step holds mep and maid: {entry}")
            return [{"op": op, "maid": {"mep": ranged(entry, "mep", 0, 0, 63, "maid"),
                                        "maid": maid_bytes(entry["maid"])}}]
        if kind == "read":
            tables = {"mep": (6, 63), "maid": (7, 127), "remote": (8, 255)}
            named = [key for key in tables if key in entry]
            if len(named) != 1 or set(entry) - set(tables) - {"label"} or "label" not in entry:
                raise CaseError(f"an OAM table read names one mep, maid or remote and a label: {entry}")
            code, last = tables[named[0]]
            return [{"op": op, "read": {"code": code, "index": ranged(entry, named[0], 0, 0, last, "read"),
                                        "label": str(entry["label"])}}]
        raise CaseError(f"an oam_table step holds one mep, remote, maid or read: {arg}")
    if op == "burst_read":
        if set(arg) - {"addr", "words", "label", "extra_bits"} or "label" not in arg:
            raise CaseError(f"burst_read holds addr, words, label and extra_bits: {arg}")
        return [{"op": op, "addr": to_int(arg["addr"]), "words": ranged(arg, "words", 1, 1, 512, "burst_read"),
                 "label": str(arg["label"]), "extra_bits": ranged(arg, "extra_bits", 0, 0, 31, "burst_read")}]
    if op == "burst_write":
        if set(arg) - {"addr", "words", "cut_bits"} or not arg.get("words"):
            raise CaseError(f"burst_write holds addr, words and cut_bits: {arg}")
        values = [to_int(word) & 0xFFFFFFFF for word in arg["words"]]
        cut = to_int(arg.get("cut_bits", 32 * len(values)))
        if not 32 * (len(values) - 1) < cut <= 32 * len(values):
            raise CaseError(f"burst_write: cut_bits {cut} must reach into the last word")
        return [{"op": op, "addr": to_int(arg["addr"]), "words": values, "cut_bits": cut}]
    if op == "cable":
        if set(arg) != {"from", "to", "state"} or arg["state"] not in ("on", "off"):
            raise CaseError(f"cable holds from, to and state on or off: {arg}")
        ports = [ranged(arg, key, 0, 0, NUM_PORTS - 1, "cable") for key in ("from", "to")]
        return [{"op": op, "from": ports[0], "to": ports[1], "state": arg["state"]}]
    if set(arg) != {"label", "expect"} or to_int(arg["expect"]) not in (0, 1):
        raise CaseError(f"pin holds a label and the irq_n level it expects: {arg}")
    return [{"op": op, "label": str(arg["label"]), "expect": to_int(arg["expect"])}]
