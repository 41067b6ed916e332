#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

NUM_SC = 8
NUM_LANES = 8
MARKER_WORDS = (4, 6)
AM = [0x5A3C96F00F69C3A5, 0xA5C3690FF0963C5A, 0x3C5AF096A5C30F69, 0xC3A50F695A3CF096,
      0x96F0C3A55A3C0F69, 0x690F3C5AA5C3F096]
BLOCK_WORDS = 128
BLOCK_BITS = BLOCK_WORDS * 128
ROUND_TRIP = 6
TAKE_LEAD = 135
TAKE_PATH = 3
SF_LEAD = 164
LATENCY = 138
SF_LEN_MIN = 516
SF_LEN_RESET = 4228
CAL_ENTRIES = 64
SYMBOLS = 16
FORMATS = {0: ("DP-QPSK", 4), 1: ("DP-8QAM", 6), 2: ("DP-16QAM", 8)}
WORD_MASK = (1 << 128) - 1


class CaseError(Exception):
    pass


# symbol mapping

def pam2(b):
    return 0x1 if b else 0xF


GRAY = {(0, 0): 0xD, (0, 1): 0xF, (1, 1): 0x1, (1, 0): 0x3}


def levels(xi, xq, yi, yq):
    return xi | xq << 4 | yi << 8 | yq << 12


def bit(u, i):
    return u >> i & 1


SYMBOL_TABLE = {
    4: [levels(pam2(bit(u, 0)), pam2(bit(u, 1)), pam2(bit(u, 2)), pam2(bit(u, 3)))
        for u in range(16)],
    6: [levels(GRAY[bit(u, 1), bit(u, 0)], pam2(bit(u, 2)), GRAY[bit(u, 4), bit(u, 3)], pam2(bit(u, 5)))
        for u in range(64)],
    8: [levels(GRAY[bit(u, 1), bit(u, 0)], GRAY[bit(u, 3), bit(u, 2)],
               GRAY[bit(u, 5), bit(u, 4)], GRAY[bit(u, 7), bit(u, 6)])
        for u in range(256)],
}


def map_cycle(bits, width):
    table = SYMBOL_TABLE[width]
    mask = (1 << width) - 1
    value = 0
    for k in range(SYMBOLS):
        value |= table[bits >> width * k & mask] << 16 * k
    return value


def pilot_bits(state):
    bits = 0
    for i in range(64):
        b = (state >> 14 ^ state >> 13) & 1
        state = (state << 1 | b) & 0x7FFF
        bits |= b << i
    return bits, state


# lane words and interleaver

def lowbias32(x):
    x ^= x >> 16
    x = x * 0x7FEB352D & 0xFFFFFFFF
    x ^= x >> 15
    x = x * 0x846CA68B & 0xFFFFFFFF
    x ^= x >> 16
    return x


def generated_word(lane, slot):
    if slot >= 1 << 26:
        raise CaseError(f"lane {lane} slot {slot} is beyond the generator's 26-bit slot field")
    return sum(lowbias32(lane << 28 | slot << 2 | k) << 32 * k for k in range(4))


def bitrev7(i):
    return int(format(i, "07b")[::-1], 2)


def ror(word, n):
    return (word >> n | word << (128 - n)) & WORD_MASK


def interleave(words):
    return [ror(words[bitrev7(i)], i) for i in range(BLOCK_WORDS)]


# parameter sets and arm checks

def field(fields, name, default, limit):
    value = fields.get(name, default)
    if value is not None and not 0 <= value <= limit:
        raise CaseError(f"{name} = {value} does not fit its register")
    return value


class ParamSet:
    def __init__(self):
        self.calendar = [None] * CAL_ENTRIES
        self.format = 0
        self.enable = False
        self.pilot_seed = 0
        self.sf_len = SF_LEN_RESET
        self.cal_len = 0
        self.cal_len_written = False


class Partition:
    def __init__(self, am_len):
        self.sets = [ParamSet(), ParamSet()]
        self.active = 0
        self.am_len = am_len

    @property
    def shadow(self):
        return self.sets[1 - self.active]

    def write_shadow(self, fields):
        shadow = self.shadow
        calendar = fields.get("calendar", [])
        if len(calendar) > CAL_ENTRIES:
            raise CaseError(f"{len(calendar)} calendar entries")
        for n, (kind, length) in enumerate(calendar):
            if kind not in ("data", "pilot") or not 0 <= length <= 8191:
                raise CaseError(f"calendar entry {n} ({kind} {length}) does not fit its register")
            shadow.calendar[n] = (kind, length)
            shadow.cal_len_written = False
        shadow.format = field(fields, "format", shadow.format, 3)
        shadow.pilot_seed = field(fields, "pilot_seed", shadow.pilot_seed, 0x7FFF)
        cal_len = field(fields, "cal_len", len(calendar), 127)
        if cal_len is not None:
            shadow.cal_len = cal_len
            shadow.cal_len_written = True
        if "late_entry" in fields:
            shadow.cal_len_written = False

    def faults(self):
        shadow = self.shadow
        if not shadow.cal_len_written:
            return [("not ready", "no CAL_LEN write since the last swap or calendar write")]

        # the walk address is 6 bits wide, so CAL_LEN above 64 wraps to entry 0
        entries = [shadow.calendar[n % CAL_ENTRIES] for n in range(shadow.cal_len)]
        if None in entries:
            raise CaseError("the check walk reads a calendar entry that was never written")
        total = sum(length for _, length in entries)
        data = sum(length for kind, length in entries if kind == "data")

        reasons = []
        if self.am_len + total != shadow.sf_len:
            reasons.append(f"{self.am_len} + {total} cycles against SF_LEN {shadow.sf_len}")
        if any(length == 0 for _, length in entries):
            reasons.append("an entry of length 0")
        if not 1 <= shadow.cal_len <= CAL_ENTRIES:
            reasons.append(f"CAL_LEN {shadow.cal_len}")
        if shadow.format == 3:
            reasons.append("FORMAT 3")
        found = []
        if reasons:
            found.append(("bad calendar", ", ".join(reasons)))
        if data == 0 or data % 512:
            found.append(("bad data count", f"{data} data cycles"))
        return found


# schedule

class Setting:
    def __init__(self, pset, lane, sf_len, am_len):
        self.format = pset.format
        self.width = FORMATS[pset.format][1]
        self.pilot_seed = pset.pilot_seed
        self.lane = lane
        self.kinds = [f"M{w}" for w in range(am_len)]
        for n in range(pset.cal_len):
            kind, length = pset.calendar[n]
            self.kinds += ["D" if kind == "data" else "P"] * length
        if len(self.kinds) != sf_len:
            raise AssertionError("an accepted calendar does not fill its superframe")
        self.data = [n for n, kind in enumerate(self.kinds) if kind == "D"]
        self.blocks = []


class Frame:
    def __init__(self, index, start, sf_len, epoch):
        self.index = index
        self.start = start
        self.sf_len = sf_len
        self.epoch = epoch
        self.settings = {}


class Block:
    def __init__(self, sc, frame, number, lane, first_symbol):
        self.sc = sc
        self.frame = frame
        self.number = number
        self.lane = lane
        self.first_symbol = first_symbol
        self.in_take = first_symbol - TAKE_LEAD - ROUND_TRIP
        self.lane_take = self.in_take + TAKE_PATH
        self.words = [None] * BLOCK_WORDS
        self.first_slot = None
        self.underruns = []


class Model:
    def __init__(self, am_len):
        self.am_len = am_len
        self.partitions = [Partition(am_len) for _ in range(NUM_SC)]
        self.registers = {"sf_len": SF_LEN_RESET, "sc_enable": [], "slot_map": list(range(NUM_SC))}
        self.sf_len = SF_LEN_RESET
        self.slot_map = list(range(NUM_SC))
        self.epoch = 0
        self.armed = None
        self.frames = []
        self.blocks = []

    def write_top(self, fields):
        for name, value in fields.items():
            if name == "sf_len":
                field(fields, name, 0, 8191)
            elif name == "sc_enable":
                if not set(value) <= set(range(NUM_SC)):
                    raise CaseError(f"sc_enable {value}")
            elif name == "slot_map":
                if len(value) != NUM_SC or not set(value) <= set(range(NUM_LANES)):
                    raise CaseError(f"slot_map {value}")
            else:
                raise CaseError(f"no top register {name}")
            self.registers[name] = value

    def arm(self):
        if self.armed:
            return [(("already armed",), "a change is waiting for its swap")]
        sf_len = self.registers["sf_len"]
        enable = sorted(self.registers["sc_enable"])
        slot_map = list(self.registers["slot_map"])
        for sc, part in enumerate(self.partitions):
            part.shadow.sf_len = sf_len
            part.shadow.enable = sc in enable

        faults = []
        if sf_len < SF_LEN_MIN:
            faults.append((("short SF_LEN",), f"{sf_len} below {SF_LEN_MIN}"))
        for lane in range(NUM_LANES):
            users = [sc for sc in enable if slot_map[sc] == lane]
            if len(users) > 1:
                faults.append((("shared lane", lane), "by sc " + " and ".join(map(str, users))))
        for sc in enable:
            faults += [((name, sc), detail) for name, detail in self.partitions[sc].faults()]
        if not faults:
            self.armed = (sf_len, slot_map)
        return faults

    def swap(self):
        self.sf_len, self.slot_map = self.armed
        self.armed = None
        self.epoch ^= 1
        for part in self.partitions:
            part.active ^= 1
            part.shadow.enable = False
            part.shadow.cal_len_written = False

    def run(self, count):
        for _ in range(count):
            if self.armed:
                self.swap()
            start = self.frames[-1].start + self.frames[-1].sf_len if self.frames else 0
            frame = Frame(len(self.frames), start, self.sf_len, self.epoch)
            for sc, part in enumerate(self.partitions):
                active = part.sets[part.active]
                if active.enable:
                    frame.settings[sc] = Setting(active, self.slot_map[sc], self.sf_len, self.am_len)
            self.frames.append(frame)
            self.schedule(frame)

    def schedule(self, frame):
        for sc, setting in frame.settings.items():
            bits = setting.width * SYMBOLS
            count, rest = divmod(len(setting.data) * bits, BLOCK_BITS)
            if rest:
                raise AssertionError("an accepted superframe holds part of a block")
            for number in range(count):
                first_symbol = frame.start + setting.data[number * BLOCK_BITS // bits]
                block = Block(sc, frame, number, setting.lane, first_symbol)
                setting.blocks.append(block)
                self.blocks.append(block)

    def take_words(self, lanes):
        explicit = {int(lane): [int(word, 16) for word in words]
                    for lane, words in lanes.get("explicit", {}).items()}
        underrun = {tuple(slot) for slot in lanes.get("underrun", [])}
        for lane in range(NUM_LANES):
            takes = [(block.lane_take + j, block, j) for block in self.blocks if block.lane == lane
                     for j in range(BLOCK_WORDS)]
            takes.sort(key=lambda take: take[0])
            for slot, (cycle, block, j) in enumerate(takes):
                if slot and cycle == takes[slot - 1][0]:
                    raise AssertionError(f"lane {lane} is taken twice in cycle {cycle}")
                if j == 0:
                    block.first_slot = slot
                if (lane, slot) in underrun:
                    block.words[j] = 0
                    block.underruns.append(j)
                    underrun.discard((lane, slot))
                elif lane in explicit:
                    block.words[j] = explicit[lane][slot % len(explicit[lane])]
                else:
                    block.words[j] = generated_word(lane, slot)
        if underrun:
            raise CaseError(f"underrun slots {sorted(underrun)} are never taken")

        # bursts of one partition
        for sc in range(NUM_SC):
            starts = sorted(block.in_take for block in self.blocks if block.sc == sc)
            for first, second in zip(starts, starts[1:]):
                if second - first < BLOCK_WORDS:
                    raise AssertionError(f"sc {sc} take bursts overlap at cycle {second}")

    def stream(self, sc):
        for frame in self.frames:
            setting = frame.settings.get(sc)
            if setting is None:
                for n in range(frame.sf_len):
                    yield frame.start + n, 0, 0, "-"
                continue

            step = setting.width * SYMBOLS // 8
            payload = b"".join(word.to_bytes(16, "little") for block in setting.blocks
                               for word in interleave(block.words))
            state = setting.pilot_seed
            data_index = 0
            for n, kind in enumerate(setting.kinds):
                if kind == "D":
                    chunk = payload[data_index * step:(data_index + 1) * step]
                    data_index += 1
                    value = map_cycle(int.from_bytes(chunk, "little"), setting.width)
                elif kind == "P":
                    bits, state = pilot_bits(state)
                    value = map_cycle(bits, 4)
                else:
                    value = map_cycle(AM[int(kind[1:])], 4)
                yield frame.start + n, 3 if n == 0 else 1, value, kind


# case runner

def verdict_text(faults):
    if not faults:
        return "accepted"
    parts = []
    for key, detail in faults:
        where = {"shared lane": " on lane {}", "not ready": " in sc {}",
                 "bad calendar": " in sc {}", "bad data count": " in sc {}"}.get(key[0], "")
        parts.append(key[0] + where.format(*key[1:]) + (f" ({detail})" if detail else ""))
    return "refused: " + "; ".join(parts)


def expected_key(expect):
    if expect == "accepted":
        return []
    if not isinstance(expect, list) or not expect:
        raise CaseError(f"expect must be \"accepted\" or a list of faults, not {expect!r}")
    return sorted(tuple(fault) for fault in expect)


def settings_table(frames, blocks, say):
    say("      sc  lane  format     data  pilot  blocks  latency  line Gb/s  payload Gb/s")
    frame = frames[0]
    for sc, setting in sorted(frame.settings.items()):
        name, width = FORMATS[setting.format]
        latency = sorted({block.first_symbol - block.lane_take for block in blocks
                          if block.sc == sc and block.frame in frames})
        if latency != [LATENCY]:
            raise AssertionError(f"sc {sc} latency {latency}")
        data = len(setting.data)
        pilot = setting.kinds.count("P")
        line_rate = SYMBOLS * width
        payload_rate = data * SYMBOLS * width / frame.sf_len
        say(f"      {sc:2}  {setting.lane:4}  {name:9}  {data:4}  {pilot:5}  {len(setting.blocks):6}"
            f"  {latency[0]:7}  {line_rate:9.1f}  {payload_rate:12.1f}")


def run_case(path, out, say, am_len):
    case = json.loads(path.read_text())
    say(f"{path.stem}: {case['title']}")
    model = Model(am_len)
    mismatches = 0
    history = []

    for number, step in enumerate(case["steps"], 1):
        model.write_top(step.get("top", {}))
        refused_writes = []
        for sc, fields in sorted(step.get("shadow", {}).items(), key=lambda item: int(item[0])):
            if model.armed:
                refused_writes.append(sc)
            else:
                model.partitions[int(sc)].write_shadow(fields)

        faults = model.arm()
        got = sorted(key for key, _ in faults)
        want = expected_key(step["expect"])
        text = verdict_text(faults)
        if got == want:
            say(f"  step {number}: {text}, as expected")
        else:
            mismatches += 1
            say(f"  step {number}: {text}")
            say(f"    MISMATCH: expected {verdict_text([(key, None) for key in want])}")
        if refused_writes:
            say(f"    shadow writes to sc {', '.join(refused_writes)} refused while armed")

        swap = model.armed is not None
        first = len(model.frames)
        model.run(step["superframes"])
        history.append((number, swap, model.frames[first:]))

    model.take_words(case["lanes"])

    for number, swap, frames in history:
        if not frames:
            continue
        last = frames[-1]
        say(f"  after step {number}: superframes {frames[0].index} to {last.index} from cycle "
            f"{frames[0].start}, SF_LEN {frames[0].sf_len}, set {frames[0].epoch}"
            + (", swap at the first" if swap else ""))
        if frames[0].settings:
            settings_table(frames, model.blocks, say)
        else:
            say("      no subcarrier enabled")
    for block in model.blocks:
        for j in block.underruns:
            say(f"  underrun: lane {block.lane} slot {block.first_slot + j} leaves a zero word in "
                f"sc {block.sc} superframe {block.frame.index} block {block.number} word {j}")

    folder = out / path.stem
    folder.mkdir(parents=True, exist_ok=True)
    source = path.as_posix()
    for sc in range(NUM_SC):
        with open(folder / f"sc{sc}.hex", "w") as hex_file:
            hex_file.write(f"// sym_sf_start, sym_valid and sym_data of sc {sc} for {source} with "
                           f"{am_len} marker words, generated by model/txf_model.py\n")
            hex_file.write("// cycle 0 is the first sym_sf_start, M marker, P pilot, D data, - disabled\n")
            for cycle, flags, value, kind in model.stream(sc):
                hex_file.write(f"{flags:x}{value:064x} // {cycle} {kind}\n")

    with open(folder / "takes.txt", "w") as take_file:
        take_file.write(f"# blocks of {source}, generated by model/txf_model.py\n")
        take_file.write(f"# in_take at the partition pin, lane_take at the top port, first_symbol at "
                        f"sym_data, sf_start at the partition pin {SF_LEAD} cycles before sym_sf_start\n")
        take_file.write("# sc superframe block epoch lane first_slot in_take lane_take first_symbol "
                        "latency underrun_words\n")
        for block in sorted(model.blocks, key=lambda block: (block.sc, block.in_take)):
            underruns = ",".join(map(str, block.underruns)) or "-"
            take_file.write(f"{block.sc} {block.frame.index} {block.number} {block.frame.epoch} "
                            f"{block.lane} {block.first_slot} {block.in_take} {block.lane_take} "
                            f"{block.first_symbol} {block.first_symbol - block.lane_take} {underruns}\n")

    cycles = sum(frame.sf_len for frame in model.frames)
    say(f"  {cycles} cycles, {len(model.blocks)} blocks written to {folder}")
    return mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/model"))
    parser.add_argument("--marker-words", type=int, choices=MARKER_WORDS, default=4,
                        help="AM_LEN: 4 in the frozen design, 6 after the late change")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    failed = []
    for path in args.cases:
        try:
            if run_case(path, args.out, say, args.marker_words):
                failed.append(path.stem)
        except CaseError as error:
            say(f"  CASE ERROR: {error}")
            failed.append(path.stem)
        say("")

    if failed:
        say(f"FAIL: {len(failed)} of {len(args.cases)} cases ({', '.join(failed)})")
    else:
        say(f"PASS: {len(args.cases)} cases")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
