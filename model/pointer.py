NORM, AIS, LOP = 0, 1, 2
CONC, AISC, LOPC = 4, 5, 6

STATE_NAMES = {NORM: "NORM", AIS: "AIS", LOP: "LOP", CONC: "CONC", AISC: "AISC", LOPC: "LOPC"}

MAX_OFFSET = 782
I_BITS = 0x2AA
D_BITS = 0x155
NDF_ENABLED = 0b1001
NDF_NORMAL = 0b0110
CONCATENATION = 0x3FF
AIS_WORD = 0xFFFF


def popcount(value):
    return bin(value).count("1")


def split_pointer(word):
    h1 = (word >> 8) & 0xFF
    h2 = word & 0xFF
    ndf = h1 >> 4
    value = ((h1 & 0x3) << 8) | h2
    return ndf, value


def pointer_word(value, ndf=NDF_NORMAL, ss=0b10):
    return (ndf << 12) | (ss << 10) | (value & 0x3FF)


def concatenation_word(ss=0b10):
    return pointer_word(CONCATENATION, NDF_ENABLED, ss)


def stream_modes(map_value):
    return [(map_value >> s) & 1 for s in range(2)]


def enabled(map_value, t):
    return bool((map_value >> (8 + t)) & 1)


def tributary_exists(map_value, t):
    return stream_modes(map_value)[t // 4] == 0 or t % 4 == 0


def width(map_value, t):
    return 16 if stream_modes(map_value)[t // 4] else 4


def pointer_au4(map_value, t):
    return 16 * (t // 4) + (0 if stream_modes(map_value)[t // 4] else t % 4)


def members(map_value, t):
    s = t // 4
    if stream_modes(map_value)[s]:
        return [16 * s + a for a in range(1, 16)]
    return [16 * s + t % 4 + 4 * k for k in range(1, 4)]


def is_pointer_context(map_value, g):
    a = g % 16
    if stream_modes(map_value)[g // 16]:
        return a == 0
    return a < 4


class Context:
    def __init__(self, pointer):
        self.pointer = pointer
        self.reset()

    def reset(self):
        self.state = LOP if self.pointer else LOPC
        self.cur = 0
        self.cand = 0
        self.new_cnt = 0
        self.inv_cnt = 0
        self.ais_cnt = 0
        self.conc_cnt = 0
        self.ndf_cnt = 0
        self.since = 3

    def clear_counters(self):
        self.new_cnt = 0
        self.inv_cnt = 0
        self.ais_cnt = 0
        self.conc_cnt = 0
        self.ndf_cnt = 0

    def enter(self, state):
        self.state = state
        self.clear_counters()

    def classify(self, word):
        if word == AIS_WORD:
            return "ais"
        ndf, value = split_pointer(word)
        ndf_on = popcount(ndf ^ NDF_ENABLED) <= 1
        ndf_off = popcount(ndf ^ NDF_NORMAL) <= 1
        if not self.pointer:
            return "conc" if ndf_on and value == CONCATENATION else "inv"
        valid = value <= MAX_OFFSET
        if ndf_on:
            return "ndf" if valid else "inv"
        if not ndf_off:
            return "inv"
        flips = value ^ self.cur
        i_flips = popcount(flips & I_BITS)
        d_flips = popcount(flips & D_BITS)
        if self.state == NORM and i_flips >= 3 and d_flips < 3:
            event = "inc"
        elif self.state == NORM and d_flips >= 3 and i_flips < 3:
            event = "dec"
        elif valid and self.state == NORM and value == self.cur:
            event = "norm"
        elif valid:
            event = "new"
        else:
            event = "inv"

        # a justification too soon after the last change is an invalid pointer
        if event in ("inc", "dec") and self.since < 3:
            event = "inv"
        return event

    def receive(self, word):
        event = self.classify(word)
        _, value = split_pointer(word)
        if self.pointer:
            changed, resync, justification = self.pointer_step(event, value)
            self.since = 0 if changed else min(self.since + 1, 3)
        else:
            self.concatenation_step(event)
            changed, resync, justification = False, False, 0
        return event, changed, resync, justification

    def accept_new(self, value):
        if self.new_cnt > 0 and value == self.cand:
            self.new_cnt += 1
        else:
            self.cand = value
            self.new_cnt = 1
        return self.new_cnt == 3

    def pointer_step(self, event, value):
        state = self.state

        if event == "ais":
            self.new_cnt = 0
            self.inv_cnt = 0
            self.ndf_cnt = 0
            if state == AIS:
                return False, False, 0
            self.ais_cnt += 1
            if self.ais_cnt == 3:
                self.enter(AIS)
            return False, False, 0

        if event == "inv":
            self.new_cnt = 0
            self.ais_cnt = 0
            self.ndf_cnt = 0
            if state == LOP:
                return False, False, 0
            self.inv_cnt += 1
            if self.inv_cnt == 8:
                self.enter(LOP)
            return False, False, 0

        # consecutive NDF-enabled pointers, the eighth of which is LOP
        if event == "ndf":
            count = self.ndf_cnt + 1
            if count == 8:
                self.enter(LOP)
                return False, False, 0

            # LOP is left only by three equal new pointers or three AIS indications
            if state == LOP:
                self.clear_counters()
                self.ndf_cnt = count
                return False, False, 0
            self.cur = value
            self.enter(NORM)
            self.ndf_cnt = count
            return True, True, 0

        if event == "new":
            self.inv_cnt = 0
            self.ais_cnt = 0
            self.ndf_cnt = 0
            if self.accept_new(value):
                self.cur = value
                self.enter(NORM)
                return True, True, 0
            return False, False, 0

        self.clear_counters()
        if event == "norm":
            return False, False, 0
        if event == "inc":
            self.cur = 0 if self.cur == MAX_OFFSET else self.cur + 1
            return True, False, 1
        self.cur = MAX_OFFSET if self.cur == 0 else self.cur - 1
        return True, False, -1

    def concatenation_step(self, event):
        state = self.state
        counted = {CONC: ("inv", "ais"), LOPC: ("conc", "ais"), AISC: ("conc", "inv")}[state]
        limits = {"inv": 8, "ais": 3, "conc": 3}
        targets = {"inv": LOPC, "ais": AISC, "conc": CONC}
        counts = {"inv": self.inv_cnt, "ais": self.ais_cnt, "conc": self.conc_cnt}
        for name in counts:
            if name != event:
                counts[name] = 0
        if event in counted:
            counts[event] += 1
        self.inv_cnt, self.ais_cnt, self.conc_cnt = counts["inv"], counts["ais"], counts["conc"]
        if event in counted and counts[event] == limits[event]:
            self.enter(targets[event])

class FrameResult:
    def __init__(self):
        self.events = [None] * 32
        self.states = [0] * 32
        self.curs = [0] * 32
        self.resync = [False] * 32
        self.justification = [0] * 32
        self.in_service = [False] * 8
        self.skip = [False] * 8

    def code(self, g):
        return (self.states[g] << 13) | self.curs[g]


class Interpreter:
    def __init__(self, map_value):
        self.map_value = map_value
        self.contexts = [Context(is_pointer_context(map_value, g)) for g in range(32)]
        self.in_service = [False] * 8

    def set_map(self, map_value):
        self.map_value = map_value
        for g, context in enumerate(self.contexts):
            pointer = is_pointer_context(map_value, g)
            if pointer != context.pointer:
                context.pointer = pointer
                context.reset()

    def tributary_in_service(self, t):
        if not enabled(self.map_value, t) or not tributary_exists(self.map_value, t):
            return False
        if self.contexts[pointer_au4(self.map_value, t)].state != NORM:
            return False
        return all(self.contexts[g].state == CONC for g in members(self.map_value, t))

    def frame(self, words):
        result = FrameResult()
        for g, context in enumerate(self.contexts):
            event, _, resync, justification = context.receive(words[g])
            result.events[g] = event
            result.states[g] = context.state
            result.curs[g] = context.cur
            result.resync[g] = resync
            result.justification[g] = justification

        for t in range(8):
            service = self.tributary_in_service(t)
            resync = tributary_exists(self.map_value, t) and result.resync[pointer_au4(self.map_value, t)]
            result.in_service[t] = service
            result.skip[t] = resync or (service and not self.in_service[t])
            self.in_service[t] = service
        return result


def interpret(map_value, pointer_words):
    interpreter = Interpreter(map_value)
    return [interpreter.frame(words) for words in pointer_words]
