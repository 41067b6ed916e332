#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
NUM_SC = 8
QPSK = 0
QAM8 = 1
QAM16 = 2
ALL = list(range(NUM_SC))
IDENTITY = list(range(NUM_SC))

LANE_RULE = (
    "Slot n of lane l is the n-th lane_take cycle of lane l after reset, counting from 0. "
    "Its word has bits 32k+31:32k (k = 0 to 3) equal to lowbias32((l << 28) | (n << 2) | k), "
    "where lowbias32(x) applies x ^= x >> 16, x *= 0x7feb352d, x ^= x >> 15, x *= 0x846ca68b, "
    "x ^= x >> 16 modulo 2^32. A lane listed under explicit carries its listed words instead, "
    "slot n taking entry n modulo the list length (hex, bit 0 in the last digit). "
    "A slot listed under underrun has lane_valid low and delivers a zero word."
)


def runs(pattern, count):
    return [list(entry) for _ in range(count) for entry in pattern]


# 4 marker + 128 pilot + 4096 data = 4228
DEFAULT_CAL = runs([("pilot", 4), ("data", 128)], 32)

# 4 marker + 16 pilot + 1024 data = 1044
SHORT_SF_LEN = 1044
SHORT_CAL = runs([("pilot", 1), ("data", 64)], 16)

# the default programme once the marker grows to six words
MARKER_SIX_CAL = [["pilot", 2], ["data", 128]] + runs([("pilot", 4), ("data", 128)], 31)

# default programme written without the marker cycles
NO_MARKER_CAL = [["pilot", 8], ["data", 128]] + runs([("pilot", 4), ("data", 128)], 31)

# 6 marker + 16 pilot + 2048 data = 2070, and 6 marker + 16 pilot + 1024 data = 1046
MARKER_SIX_MIXED_SF_LEN = 2070
MARKER_SIX_SHORT_SF_LEN = 1046


def seed(sc, salt=0):
    return (0x2F1B + 0x1357 * sc + 0x0A11 * salt) & 0x7FFF


def partition(fmt, pilot_seed, calendar, **extra):
    entry = {"format": fmt, "pilot_seed": pilot_seed, "calendar": calendar}
    entry.update(extra)
    return entry


def shadows(scs, fmt, calendar, salt=0):
    if isinstance(fmt, int):
        fmt = [fmt] * NUM_SC
    return {str(sc): partition(fmt[sc], seed(sc, salt), calendar) for sc in scs}


def step(shadow=None, expect="accepted", superframes=1, **top):
    entry = {}
    if top:
        entry["top"] = top
    if shadow:
        entry["shadow"] = shadow
    entry["expect"] = expect
    entry["superframes"] = superframes
    return entry


def case(title, steps, explicit=None, underrun=None):
    lanes = {"rule": LANE_RULE}
    if explicit:
        lanes["explicit"] = explicit
    if underrun:
        lanes["underrun"] = underrun
    return {
        "generated": "by tests/cases/generate.py, edit the generator and not this file",
        "title": title,
        "lanes": lanes,
        "steps": steps,
    }


def build_cases():
    cases = {}

    # normal operation
    cases["default_programme"] = case(
        "every subcarrier at DP-16QAM on the default programme, lanes in order",
        [step(shadows(ALL, QAM16, DEFAULT_CAL), superframes=2,
              sf_len=4228, sc_enable=ALL, slot_map=IDENTITY)])

    mixed = [QPSK, QAM8, QAM16, QAM8, QPSK, QAM16, QAM16, QAM8]
    permuted = [(3 * sc + 5) % NUM_SC for sc in ALL]
    mixed_shadow = shadows(ALL, mixed, SHORT_CAL)
    mixed_shadow["6"]["pilot_seed"] = 0
    cases["formats_and_lanes"] = case(
        "all three formats on a permuted slot map, a zero pilot seed on sc 6 and one dropped lane_valid",
        [step(mixed_shadow, superframes=3, sf_len=SHORT_SF_LEN, sc_enable=ALL, slot_map=permuted)],
        underrun=[[permuted[1], 200]])

    rotated = [(sc + 1) % NUM_SC for sc in ALL]
    kept = [sc for sc in ALL if sc not in (3, 6)]
    cases["hitless_change"] = case(
        "three changes in a row: format, slot map and SF_LEN change, then two subcarriers are turned off",
        [step(shadows(ALL, QAM16, DEFAULT_CAL), superframes=2,
              sf_len=4228, sc_enable=ALL, slot_map=IDENTITY),
         step(shadows(ALL, mixed, runs([("pilot", 1), ("data", 128)], 16), salt=1), superframes=2,
              sf_len=2068, slot_map=rotated),
         step(shadows(kept, QPSK, SHORT_CAL, salt=2), superframes=2,
              sf_len=SHORT_SF_LEN, sc_enable=kept, slot_map=IDENTITY)])

    walking_one = [format(1 << j, "032x") for j in range(128)]
    cases["walking_one"] = case(
        "one subcarrier on lane 2 fed with walking-one words, shortest superframe, QPSK then 16QAM",
        [step({"0": partition(QPSK, 0x7FFF, [["data", 512]])}, superframes=2,
              sf_len=516, sc_enable=[0], slot_map=[2, 0, 1, 3, 4, 5, 6, 7]),
         step({"0": partition(QAM16, 0x0001, [["data", 512]])}, superframes=2)],
        explicit={"2": walking_one})

    # arm checks
    good = partition(QPSK, 0x1234, [["data", 512]])
    cases["arm_checks"] = case(
        "each arm check alone on sc 0, then an arm while armed",
        [step({"0": partition(QPSK, 1, [["data", 256]])}, [["short SF_LEN"], ["bad data count", 0]],
              superframes=0, sf_len=260, sc_enable=[0], slot_map=IDENTITY),
         step({"0": partition(QPSK, 1, [["data", 512], ["pilot", 0]])}, [["bad calendar", 0]],
              superframes=0, sf_len=516),
         step({"0": partition(QPSK, 1, [["data", 512]], cal_len=0)},
              [["bad calendar", 0], ["bad data count", 0]], superframes=0),
         step({"0": partition(QPSK, 1, runs([("data", 512)], 64), cal_len=65)}, [["bad calendar", 0]],
              superframes=0),
         step({"0": partition(3, 1, [["data", 512]])}, [["bad calendar", 0]], superframes=0),
         step({"0": partition(QPSK, 1, [["data", 520], ["pilot", 520]])}, [["bad data count", 0]],
              superframes=0, sf_len=1044),
         step({"0": partition(QPSK, 1, [["pilot", 512]])}, [["bad data count", 0]],
              superframes=0, sf_len=516),
         step({"0": partition(QPSK, 1, [["data", 512]], cal_len=None)}, [["not ready", 0]],
              superframes=0),
         step({"0": partition(QPSK, 1, [["data", 512]], late_entry=0)}, [["not ready", 0]],
              superframes=0),
         step({"0": good, "1": partition(3, 1, [["data", 7]])}, superframes=0),
         step({"0": partition(QAM16, 1, [["data", 512]])}, [["already armed"]], superframes=1,
              sc_enable=[0, 1])])

    # design review situations
    cases["review_calendar_mismatch"] = case(
        "a calendar written without the marker cycles passes the 512 check but not the length check",
        [step(shadows(ALL, QAM16, NO_MARKER_CAL), [["bad calendar", sc] for sc in ALL],
              superframes=0, sf_len=4228, sc_enable=ALL, slot_map=IDENTITY),
         step(sf_len=4232)])

    shared = [0, 4, 2, 3, 1, 5, 4, 7]
    cases["review_shared_lane"] = case(
        "two enabled subcarriers on one lane are refused, and accepted once one of them is off",
        [step(shadows(ALL, QAM16, SHORT_CAL), [["shared lane", 4]], superframes=0,
              sf_len=SHORT_SF_LEN, sc_enable=ALL, slot_map=shared),
         step(sc_enable=[sc for sc in ALL if sc != 6])])

    first_seven = ALL[:7]
    cases["review_stale_enable"] = case(
        "sc 7 left off across two changes stays off, and its stale shadow is refused until rewritten",
        [step(shadows(ALL, QAM16, SHORT_CAL),
              sf_len=SHORT_SF_LEN, sc_enable=ALL, slot_map=IDENTITY),
         step(shadows(ALL, QAM8, SHORT_CAL, salt=1), sc_enable=first_seven),
         step(shadows(first_seven, QPSK, SHORT_CAL, salt=2)),
         step(shadows(first_seven, QAM16, SHORT_CAL, salt=3), [["not ready", 7]], superframes=0,
              sc_enable=ALL),
         step(shadows([7], QAM16, SHORT_CAL, salt=3))])

    one_bad = shadows(ALL, QAM16, SHORT_CAL)
    one_bad["4"]["calendar"] = [["data", 1000], ["pilot", 40]]
    cases["review_one_bad_partition"] = case(
        "one partition with 1000 data cycles among seven good ones refuses the arm",
        [step(one_bad, [["bad data count", 4]], superframes=0,
              sf_len=SHORT_SF_LEN, sc_enable=ALL, slot_map=IDENTITY),
         step(shadows([4], QAM16, SHORT_CAL))])

    cases["review_marker_six_programme"] = case(
        "the 126-pilot programme that a six-word marker needs is refused with the four-word marker",
        [step(shadows(ALL, QAM16, MARKER_SIX_CAL), [["bad calendar", sc] for sc in ALL],
              superframes=0, sf_len=4228, sc_enable=ALL, slot_map=IDENTITY),
         step(shadows(ALL, QAM16, DEFAULT_CAL))])

    return cases


# cases for the six-word marker of the late change, run with --marker-words 6
def build_late_cases():
    cases = {}

    cases["default_programme"] = case(
        "every subcarrier at DP-16QAM on the 126-pilot default programme, lanes in order",
        [step(shadows(ALL, QAM16, MARKER_SIX_CAL), superframes=2,
              sf_len=4228, sc_enable=ALL, slot_map=IDENTITY)])

    cases["arm_checks"] = case(
        "the four-word default programme is refused, and SF_LEN 516 passes the top but no partition",
        [step(shadows(ALL, QAM16, DEFAULT_CAL), [["bad calendar", sc] for sc in ALL], superframes=0,
              sf_len=4228, sc_enable=ALL, slot_map=IDENTITY),
         step({"0": partition(QPSK, 1, [["data", 512]])}, [["bad calendar", 0]], superframes=0,
              sf_len=516, sc_enable=[0]),
         step({"0": partition(QPSK, 1, [["data", 510]])}, [["bad data count", 0]], superframes=0),
         step({"0": partition(QPSK, 1, [["data", 512]])}, [["bad calendar", 0]], superframes=0,
              sf_len=517),
         step({"0": partition(QPSK, 0x1234, [["data", 512]])}, superframes=2, sf_len=518)])

    mixed = [QPSK, QAM8, QAM16, QAM8, QPSK, QAM16, QAM16, QAM8]
    rotated = [(sc + 1) % NUM_SC for sc in ALL]
    kept = [sc for sc in ALL if sc not in (3, 6)]
    cases["hitless_change"] = case(
        "three changes in a row with six marker cycles at every swap: format, slot map and SF_LEN, "
        "then two subcarriers off",
        [step(shadows(ALL, QAM16, MARKER_SIX_CAL), superframes=2,
              sf_len=4228, sc_enable=ALL, slot_map=IDENTITY),
         step(shadows(ALL, mixed, runs([("pilot", 1), ("data", 128)], 16), salt=1), superframes=2,
              sf_len=MARKER_SIX_MIXED_SF_LEN, slot_map=rotated),
         step(shadows(kept, QPSK, SHORT_CAL, salt=2), superframes=2,
              sf_len=MARKER_SIX_SHORT_SF_LEN, sc_enable=kept, slot_map=IDENTITY)])

    return cases


def dump(value, indent=0):
    pad = "  " * indent
    if isinstance(value, dict):
        items = [f"{pad}  {json.dumps(key)}: {dump(item, indent + 1)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + pad + "}"
    text = json.dumps(value)
    if not isinstance(value, list) or len(pad) + len(text) <= 100:
        return text
    if any(isinstance(item, dict) for item in value):
        items = [f"{pad}  {dump(item, indent + 1)}" for item in value]
        return "[\n" + ",\n".join(items) + "\n" + pad + "]"
    lines = [[]]
    width = len(pad) + 2
    for item in value:
        part = json.dumps(item)
        if lines[-1] and width + len(part) + 2 > 100:
            lines.append([])
            width = len(pad) + 2
        lines[-1].append(part)
        width += len(part) + 2
    body = ",\n".join(f"{pad}  " + ", ".join(line) for line in lines)
    return "[\n" + body + "\n" + pad + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files only")
    args = parser.parse_args()

    wanted = {f"{name}.json": dump(body) + "\n" for name, body in build_cases().items()}
    wanted.update({f"late_change/{name}.json": dump(body) + "\n" for name, body in build_late_cases().items()})
    present = {path.relative_to(HERE).as_posix() for path in HERE.glob("**/*.json")}
    stale = [name for name, text in wanted.items()
             if not (HERE / name).exists() or (HERE / name).read_text() != text]
    extra = sorted(present - set(wanted))

    if args.check:
        for name in stale:
            print(f"tests/cases/{name} differs from its generator")
        for name in extra:
            print(f"tests/cases/{name} has no generator entry")
        return 1 if stale or extra else 0

    for name in stale:
        (HERE / name).parent.mkdir(exist_ok=True)
        (HERE / name).write_text(wanted[name])
        print(f"wrote tests/cases/{name}")
    for name in extra:
        print(f"tests/cases/{name} has no generator entry and was left alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
