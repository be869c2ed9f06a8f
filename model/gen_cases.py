import sys
from pathlib import Path

from extract import byte_numbers, extract, locate
from mapper import (ACT_NEGATIVE, ACT_NONE, ACT_POSITIVE, OVERHEAD_WORDS, POINTER_ROW, ROW_BYTES, Mapper,
                    Scenario, load_scenario)
from pointer import (AIS_WORD, D_BITS, I_BITS, MAX_OFFSET, NDF_ENABLED, NORM, STATE_NAMES, concatenation_word,
                     interpret, members, pointer_au4, pointer_word, popcount)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def invalid_word(kind, offset):
    if kind == 0:
        return pointer_word(offset, ndf=0b0000)
    if kind == 1:
        return pointer_word(1000, ndf=NDF_ENABLED)
    if kind == 2:
        return pointer_word(offset, ndf=0b1111)

    # out of range, yet too close to the offset to read as a justification
    for value in range(MAX_OFFSET + 1, 1024):
        flips = value ^ offset
        if popcount(flips & I_BITS) < 3 and popcount(flips & D_BITS) < 3:
            return pointer_word(value)
    raise ValueError(offset)


class Builder:
    def __init__(self, name, frames, map_value, offsets, seed):
        self.name = name
        self.scenario = Scenario(frames, map_value, offsets, seed)
        self.actions = {}
        self.overrides = {}
        self.windows = []
        self.expected = []
        self.lead = 0

    def justify(self, t, f, act):
        self.actions[(self.lead + f, t)] = (act, 0, None)

    def ndf_jump(self, t, f, offset):
        self.actions[(self.lead + f, t)] = (ACT_NONE, 1, offset)
        g = pointer_au4(self.scenario.map_value, t)
        self.overrides[(self.lead + f, g)] = pointer_word(offset, ndf=NDF_ENABLED)

    def silent_jump(self, t, f, offset):
        self.actions[(self.lead + f, t)] = (ACT_NONE, 1, offset)

    def send(self, g, frames, word):
        for f in frames:
            self.overrides[(self.lead + f, g)] = word

    def send_invalid(self, g, frames):
        for i, f in enumerate(frames):
            self.overrides[(self.lead + f, g)] = ("invalid", i % 4)

    def expect(self, f, g, **values):
        self.expected.append((self.lead + f, g, values))

    def window(self, t, first, last):
        self.windows.append((t, self.lead + first, self.lead + last))

    # an NDF-enabled pointer in frame 0 leaves every context in LOP, and the normal pointers of frames 1 to 3
    # take it to NORM; frames given after this call count from frame 3, so a justification is accepted from
    # their frame 4 on
    def ndf_start(self):
        for t in self.scenario.tributaries():
            g = pointer_au4(self.scenario.map_value, t)
            offset = self.scenario.offsets[t]
            self.send(g, [0], pointer_word(offset, ndf=NDF_ENABLED))
            self.expect(0, g, event="ndf", state="LOP", cur=0, resync=False)
            for f in (1, 2):
                self.expect(f, g, event="new", state="LOP")
            self.expect(3, g, event="new", state="NORM", cur=offset, resync=True)
        self.lead = 3

    def build(self):
        scenario = self.scenario
        offsets = list(scenario.offsets)
        for f in range(scenario.frames):
            for t in scenario.tributaries():
                act, jump, new_offset = self.actions.get((f, t), (ACT_NONE, 0, None))
                old = offsets[t]
                word = pointer_word(old)
                if act == ACT_POSITIVE:
                    offsets[t] = 0 if old == MAX_OFFSET else old + 1
                    word = pointer_word(old ^ I_BITS)
                elif act == ACT_NEGATIVE:
                    offsets[t] = MAX_OFFSET if old == 0 else old - 1
                    word = pointer_word(old ^ D_BITS)
                if jump:
                    offsets[t] = new_offset
                    word = pointer_word(new_offset)
                scenario.trib[f][t] = (act, jump, offsets[t])
                scenario.pointers[f][pointer_au4(scenario.map_value, t)] = word
                for g in members(scenario.map_value, t):
                    scenario.pointers[f][g] = concatenation_word()
            for t in scenario.tributaries():
                for g in [pointer_au4(scenario.map_value, t)] + members(scenario.map_value, t):
                    word = self.overrides.get((f, g), scenario.pointers[f][g])
                    if isinstance(word, tuple):
                        word = invalid_word(word[1], offsets[t])
                    scenario.pointers[f][g] = word
        return scenario


# J1 of every tributary lies in the first row of the period, so that all of them start writing right
# after acquisition; offsets at the ends of the range are in just and alarm
def steady(name="steady", frames=12, seed=0x3C5A0F01):
    return Builder(name, frames, 0xFF00, [0, 17, 1, 9, 4, 23, 40, 2], seed)


def just():
    builder = Builder("just", 12, 0xFF00, [10, 782, 0, 500, 300, 200, 781, 781], 0x3C5A0F02)

    builder.ndf_start()
    builder.justify(0, 4, ACT_POSITIVE)
    builder.justify(0, 8, ACT_NEGATIVE)
    builder.justify(1, 4, ACT_POSITIVE)
    builder.justify(1, 8, ACT_NEGATIVE)
    builder.justify(2, 4, ACT_NEGATIVE)
    builder.justify(2, 8, ACT_POSITIVE)
    builder.justify(6, 4, ACT_NEGATIVE)
    builder.justify(6, 8, ACT_POSITIVE)
    builder.justify(7, 4, ACT_NEGATIVE)
    builder.justify(7, 8, ACT_NEGATIVE)
    builder.send(19, [7], pointer_word(780 ^ D_BITS))
    builder.expect(7, 19, event="inv", state="NORM", cur=780)
    builder.expect(8, 19, event="dec", cur=779)

    # two new values in a row, the second one twice, which must not be accepted
    for t in (0, 1, 2, 3, 4, 6, 7):
        g = 16 * (t // 4) + t % 4
        offset = builder.scenario.offsets[t]
        builder.send(g, [1], pointer_word(offset ^ 0x003))
        builder.send(g, [2, 3], pointer_word(offset ^ 0x00C))
        builder.expect(3, g, event="new", state="NORM", cur=offset)
    builder.expect(4, 1, event="inc", cur=0)
    builder.expect(8, 1, event="dec", cur=782)
    builder.expect(4, 2, event="dec", cur=782)

    # tributary 3 sends an increment two frames after its last one, which must be ignored
    builder.justify(3, 4, ACT_POSITIVE)
    builder.send(3, [6], pointer_word(501 ^ I_BITS))
    builder.justify(3, 8, ACT_NEGATIVE)
    builder.expect(6, 3, event="inv", state="NORM", cur=501)

    # more early justifications on other lanes, each read as invalid
    builder.send(3, [7], pointer_word(501 ^ D_BITS))
    builder.send(0, [5], pointer_word(11 ^ I_BITS))
    builder.send(1, [6], pointer_word(0 ^ D_BITS))
    builder.send(2, [5], pointer_word(782 ^ I_BITS))
    builder.send(18, [6], pointer_word(780 ^ D_BITS))
    builder.expect(7, 3, event="inv", state="NORM", cur=501)
    builder.expect(5, 0, event="inv", state="NORM", cur=11)
    builder.expect(6, 1, event="inv", state="NORM", cur=0)
    builder.expect(5, 2, event="inv", state="NORM", cur=782)
    builder.expect(6, 18, event="inv", state="NORM", cur=780)

    builder.ndf_jump(4, 4, 600)
    builder.send(16, [6], pointer_word(600 ^ D_BITS))
    builder.justify(4, 8, ACT_POSITIVE)
    builder.expect(4, 16, event="ndf", cur=600)
    builder.expect(6, 16, event="inv", state="NORM", cur=600)

    # new offset on tributary 5, one old pointer in between restarts the count
    builder.silent_jump(5, 3, 450)
    builder.send(17, [4], pointer_word(200))
    builder.window(5, 3, 7)
    for f, event in ((3, "new"), (4, "norm"), (5, "new"), (6, "new")):
        builder.expect(f, 17, event=event, cur=200)
    builder.expect(7, 17, event="new", cur=450, resync=True)
    return builder


def alarm():
    builder = Builder("alarm", 19, 0xFF00, [50, 300, 700, 5, 150, 430, 610, 777], 0x3C5A0F03)

    # tributary 0: whole AU-4-4c in AIS, back by three valid pointers
    for g in (0, 4, 8, 12):
        builder.send(g, range(3, 7), AIS_WORD)
    builder.expect(4, 0, state="NORM")
    builder.expect(5, 0, state="AIS")
    builder.expect(5, 4, state="AISC")
    builder.expect(8, 0, state="AIS", event="new")
    builder.expect(9, 0, state="NORM", resync=True, cur=50)
    builder.expect(9, 12, state="CONC")
    builder.send(8, range(10, 13), AIS_WORD)
    builder.expect(12, 8, state="AISC")
    builder.expect(15, 8, state="CONC")

    # tributary 1: AIS on the pointer AU-4 alone, back by NDF to a new offset
    builder.send(1, range(3, 7), AIS_WORD)
    builder.ndf_jump(1, 7, 123)
    builder.expect(5, 1, state="AIS")
    builder.expect(7, 1, state="NORM", event="ndf", cur=123)
    builder.send(9, range(10, 13), AIS_WORD)
    builder.ndf_jump(1, 13, 345)
    builder.expect(13, 1, event="ndf", cur=345)
    builder.expect(12, 9, state="AISC")
    builder.expect(15, 9, state="CONC")

    # tributary 2: LOP, one valid pointer that does not count, then recovery
    builder.send_invalid(2, range(3, 11))
    builder.send_invalid(2, [12])
    builder.expect(9, 2, state="NORM")
    builder.expect(10, 2, state="LOP")
    builder.expect(14, 2, state="LOP")
    builder.expect(15, 2, state="NORM", resync=True, cur=700)

    # tributary 3: NDF with an invalid offset, 7 invalid pointers, 2 AIS frames
    builder.send(3, [4], pointer_word(900, ndf=NDF_ENABLED))
    builder.send_invalid(3, range(6, 13))
    builder.send(3, [14, 15], AIS_WORD)
    builder.expect(4, 3, event="inv", state="NORM", cur=5)
    builder.expect(12, 3, state="NORM")
    for f in range(3, 19):
        builder.expect(f, 3, state="NORM", cur=5)
    builder.send(7, range(8, 11), AIS_WORD)
    builder.expect(10, 7, state="AISC")
    builder.expect(13, 7, state="CONC")

    # tributary 4: AIS, AIS to LOP after 8 invalid pointers, an NDF to offset 0 that keeps LOP, and back by
    # three new pointers
    builder.send(16, range(3, 6), AIS_WORD)
    builder.send_invalid(16, range(6, 14))
    builder.ndf_jump(4, 14, 0)
    builder.expect(5, 16, state="AIS")
    builder.expect(12, 16, state="AIS")
    builder.expect(13, 16, state="LOP")
    builder.expect(14, 16, state="LOP", event="ndf", cur=150, resync=False)
    builder.expect(15, 16, state="LOP", event="new", cur=150)
    builder.expect(16, 16, state="LOP", event="new", cur=150)
    builder.expect(17, 16, state="NORM", event="new", cur=0, resync=True)

    # tributary 5: LOPC on one member, an AIS in between does not count
    builder.send_invalid(25, range(3, 11))
    builder.send(25, [11], AIS_WORD)
    builder.send_invalid(25, [12])
    builder.expect(10, 25, state="LOPC")
    builder.expect(14, 25, state="LOPC")
    builder.expect(15, 25, state="CONC")
    builder.justify(5, 16, ACT_POSITIVE)
    builder.expect(16, 17, event="inc", cur=431)

    # tributary 6: LOPC to AISC on one member, AISC to LOPC on another
    builder.send_invalid(30, range(3, 11))
    builder.send(30, range(11, 14), AIS_WORD)
    builder.send(22, range(3, 6), AIS_WORD)
    builder.send_invalid(22, range(6, 14))
    builder.expect(10, 30, state="LOPC")
    builder.expect(13, 30, state="AISC")
    builder.expect(5, 22, state="AISC")
    builder.expect(13, 22, state="LOPC")
    builder.expect(16, 22, state="CONC")
    builder.expect(16, 30, state="CONC")

    # tributary 7: LOP, LOP to AIS, back by NDF
    builder.send_invalid(19, range(3, 11))
    builder.send(19, range(11, 14), AIS_WORD)
    builder.ndf_jump(7, 14, 0)
    builder.expect(10, 19, state="LOP")
    builder.expect(13, 19, state="AIS")
    builder.expect(14, 19, state="NORM", event="ndf", cur=0)

    # three AIS frames on the remaining members, each back to CONC
    for g, first in ((5, 10), (13, 10), (6, 3), (10, 3), (14, 3), (11, 8), (15, 8), (20, 3), (24, 3), (28, 3),
                     (21, 3), (29, 3), (26, 3), (23, 3), (27, 3), (31, 3)):
        builder.send(g, range(first, first + 3), AIS_WORD)
        builder.expect(first + 2, g, state="AISC")
        builder.expect(first + 5, g, state="CONC")
    return builder


def vc16c():
    builder = Builder("vc16c", 12, 0xFF02, [5, 200, 400, 600, 700, 0, 0, 0], 0x3C5A0F04)
    builder.ndf_start()
    builder.justify(4, 4, ACT_POSITIVE)
    builder.justify(4, 8, ACT_NEGATIVE)
    builder.justify(0, 5, ACT_NEGATIVE)
    builder.expect(4, 16, event="inc", cur=701)
    builder.expect(8, 16, event="dec", cur=700)
    builder.expect(5, 0, event="dec", cur=4)
    for f in range(9):
        builder.expect(f, 31, state="CONC")
    for g, f, word in ((17, 3, I_BITS), (18, 3, D_BITS), (19, 4, I_BITS), (17, 6, D_BITS), (18, 6, I_BITS),
                       (19, 7, D_BITS)):
        builder.send(g, [f], pointer_word(word))
        builder.expect(f, g, event="inv", state="CONC")
    return builder


def reset():
    return Builder("reset", 16, 0xFF01, [6, 0, 0, 0, 0, 14, 1, 391], 0x3C5A0F05)


# tributary 4 takes ten NDF-enabled pointers in a row, the eighth of which is LOP, and the last two keep LOP
def repairs():
    builder = Builder("repairs", 17, 0x1101, [10, 0, 0, 0, 5, 30, 60, 90], 0x3C5A0F06)
    builder.ndf_start()
    builder.justify(0, 4, ACT_POSITIVE)
    builder.justify(0, 8, ACT_NEGATIVE)
    builder.expect(4, 0, event="inc", cur=11)
    builder.expect(8, 0, event="dec", cur=10)

    # The offset moves by one per frame. Every resync skips the bytes between the pointer and the new J1, 12
    # per unit of offset, so steps of 7 would empty the store at the seventh resync, ahead of the LOP.
    for i, f in enumerate(range(4, 14)):
        builder.ndf_jump(4, f, 12 + i)
        if f < 11:
            builder.expect(f, 16, event="ndf", state="NORM", cur=12 + i, resync=True)
        else:
            builder.expect(f, 16, event="ndf", state="LOP", cur=18, resync=False)
    return builder


SCENARIOS = [steady, just, alarm, vc16c, reset, repairs]


class Run:
    def __init__(self, frame, t, kind, first):
        self.frame = frame
        self.t = t
        self.kind = kind
        self.first = first
        self.mask = 0
        self.count = 0

    def extend(self, kind, key, masked):
        if kind != self.kind:
            return False
        if key != (self.first + self.count if kind == 0 else self.first):
            return False
        phase = self.count % 16
        if self.count >= 16 and ((self.mask >> phase) & 1) != masked:
            return False
        if masked:
            self.mask |= 1 << phase
        self.count += 1
        return True

    def code(self):
        return ((self.frame << 80) | (self.t << 76) | (self.kind << 72) | (self.mask << 56)
                | (self.count << 32) | self.first)


def ais_byte(scenario, f, s, index):
    row, column = divmod(index, ROW_BYTES)
    if row != POINTER_ROW and column < 4 * OVERHEAD_WORDS:
        return False
    return scenario.pointers[f][16 * s + column % 16] == AIS_WORD


def check_pointers(builder, scenario, results):
    errors = []

    # intended pointer events
    for f, g, values in builder.expected:
        result = results[f]
        seen = {"event": result.events[g], "state": STATE_NAMES[result.states[g]], "cur": result.curs[g],
                "resync": result.resync[g]}
        for key, value in values.items():
            if seen[key] != value:
                errors.append("frame %d AU-4 %d: %s is %s, expected %s" % (f, g, key, seen[key], value))

    # interpreted offset against the mapper's own
    for t in scenario.tributaries():
        g = pointer_au4(scenario.map_value, t)
        windows = [(first, last) for window_t, first, last in builder.windows if window_t == t]
        for f, result in enumerate(results):
            if any(first <= f < last for first, last in windows):
                continue
            if result.states[g] == NORM and result.curs[g] != scenario.trib[f][t][2]:
                errors.append("frame %d tributary %d: cur %d, mapper offset %d"
                              % (f, t, result.curs[g], scenario.trib[f][t][2]))

    # every justification the mapper makes is accepted, and no other
    for t in scenario.tributaries():
        g = pointer_au4(scenario.map_value, t)
        for f, result in enumerate(results):
            act = scenario.trib[f][t][0]
            wanted = {ACT_NONE: 0, ACT_POSITIVE: 1, ACT_NEGATIVE: -1}[act]
            if result.justification[g] != wanted:
                errors.append("frame %d tributary %d: justification %d, mapper act %d"
                              % (f, t, result.justification[g], act))

    return errors


def check_store(builder, scenario, mapper, sources, results, extractors):
    errors = []
    runs = []
    statistics = []
    for t, extractor in extractors.items():
        tributary = mapper.tributaries[t]
        g = pointer_au4(scenario.map_value, t)
        numbers = byte_numbers(extractor, sources)
        restarts = dict(extractor.restarts)
        exempt = set()
        for window_t, first, last in builder.windows:
            if window_t != t:
                continue
            start = next(i for i, location in enumerate(extractor.locations) if locate(location)[0] >= first)
            end = next(i for i, frame in extractor.restarts if frame == last)
            exempt.update(range(start, end))

        previous = None
        masked_bytes = 0
        poh_bytes = 0
        tributary_runs = []
        for i, location in enumerate(extractor.locations):
            f, s, index = locate(location)
            value = extractor.values[i]
            v = numbers[i]
            b = tributary.payload_numbers[v] if v >= 0 else -1
            masked = ais_byte(scenario, f, s, index)
            masked_bytes += masked
            poh_bytes += v in tributary.row_starts
            kind, key = (0, b) if b >= 0 else (1, value)
            if i in restarts or not tributary_runs or not tributary_runs[-1].extend(kind, key, masked and b >= 0):
                tributary_runs.append(Run(f, t, kind, key))
                tributary_runs[-1].extend(kind, key, masked and b >= 0)

            if i in exempt:
                previous = None
                continue
            if v < 0:
                errors.append("tributary %d byte %d: frame %d byte %d is not in the VC byte stream"
                              % (t, i, f, index))
                previous = None
                continue
            expected = 0xFF if masked else tributary.values[v]
            if value != expected:
                errors.append("tributary %d byte %d (v %d): %02x, expected %02x" % (t, i, v, value, expected))
            if i in restarts:
                if not results[restarts[i]].skip[t]:
                    errors.append("tributary %d: restart in frame %d not flagged" % (t, restarts[i]))
                if v not in tributary.row_starts:
                    errors.append("tributary %d: restart at v %d is not a VC row start" % (t, v))
                if results[restarts[i]].resync[g] and v not in tributary.j1_starts:
                    errors.append("tributary %d: restart after the resync of frame %d at v %d is not J1"
                                  % (t, restarts[i], v))
            elif previous is None or v != previous + 1:
                errors.append("tributary %d byte %d: v %d follows %s" % (t, i, v, previous))
            previous = v

        if results[-1].in_service[t] and not results[-1].skip[t] and not extractor.writing:
            errors.append("tributary %d: in service at the end, but not writing" % t)
        if extractor.writing and previous is not None:
            last = previous + len(extractor.pending)
            if last != len(tributary.values) - 1:
                errors.append("tributary %d: last v taken %d, last placed %d"
                              % (t, last, len(tributary.values) - 1))
        runs.extend(tributary_runs)
        statistics.append((t, len(extractor.locations), poh_bytes, len(extractor.restarts), masked_bytes,
                           extractor.dropped, len(exempt)))
    return errors, runs, statistics


def check(builder, scenario, mapper, sources, results, extractors):
    errors, runs, statistics = check_store(builder, scenario, mapper, sources, results, extractors)
    return check_pointers(builder, scenario, results) + errors, runs, statistics


def write_hex(path, values, digits):
    path.write_text("".join("%0*x\n" % (digits, value) for value in values))


def write_scenario(directory, name, scenario):
    prefix = directory / name
    write_hex(prefix.with_suffix(".cfg.hex"),
              [scenario.frames, scenario.map_value] + scenario.offsets + [scenario.seed], 8)
    write_hex(prefix.with_suffix(".trib.hex"),
              [(act << 14) | (jump << 13) | offset for line in scenario.trib for act, jump, offset in line], 4)
    write_hex(prefix.with_suffix(".ptr.hex"), [word for line in scenario.pointers for word in line], 4)


def write_results(directory, name, results, runs):
    prefix = directory / name
    write_hex(prefix.with_suffix(".exp.hex"), [result.code(g) for result in results for g in range(32)], 4)
    write_hex(prefix.with_suffix(".svc.hex"),
              [result.in_service[t] | (result.skip[t] << 1) for result in results for t in range(8)], 1)
    write_hex(prefix.with_suffix(".run.hex"), [len(runs)] + [run.code() for run in runs], 22)


def main():
    directory = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
    directory.mkdir(parents=True, exist_ok=True)
    failed = 0
    for make in SCENARIOS:
        builder = make()
        write_scenario(directory, builder.name, builder.build())

        # the model runs on the files as written, as the testbench reads them
        scenario = load_scenario(str(directory / builder.name))
        mapper = Mapper(scenario)
        words, sources = mapper.run()
        results = interpret(scenario.map_value, scenario.pointers)
        extractors = extract(scenario.map_value, scenario.tributaries(), words, results)
        errors, runs, statistics = check(builder, scenario, mapper, sources, results, extractors)
        write_results(directory, builder.name, results, runs)

        print("%-7s F=%-2d map=%04x runs=%d errors=%d"
              % (builder.name, scenario.frames, scenario.map_value, len(runs), len(errors)))
        for t, stored, poh, restarts, masked, dropped, exempt in statistics:
            print("  tributary %d: %7d bytes stored (%d POH), %d restarts, %d AIS bytes, %d bytes of partial"
                  " words dropped, %d bytes off alignment" % (t, stored, poh, restarts, masked, dropped, exempt))
        for error in errors[:20]:
            print("  " + error)
        failed += bool(errors)

    print("cross-check %s" % ("FAILED in %d scenarios" % failed if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
