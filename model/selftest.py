import sys

import gmp
from gen_cases import Builder, check as cross_check
from extract import extract
from mapper import ACT_NEGATIVE, ACT_POSITIVE, Mapper
from pointer import (AIS, AIS_WORD, AISC, CONC, D_BITS, I_BITS, LOP, LOPC, NDF_ENABLED, NORM, Context,
                     Interpreter, concatenation_word, interpret, pointer_word)

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def feed(context, words):
    return [context.receive(word)[0] for word in words]


def locked(value):
    context = Context(True)
    feed(context, [pointer_word(value)] * 3 + [pointer_word(value)] * 3)
    return context


def test_acceptance():
    context = Context(True)
    events = feed(context, [pointer_word(100)] * 2)
    check(context.state == LOP and events == ["new", "new"], "two pointers leave LOP")
    feed(context, [pointer_word(100)])
    check(context.state == NORM and context.cur == 100, "third equal pointer enters NORM")

    # an NDF-enabled pointer does not end LOP, and it restarts the count of new pointers
    context = Context(True)
    _, changed, resync, _ = context.receive(pointer_word(100, ndf=NDF_ENABLED))
    check(context.state == LOP and not changed and not resync, "NDF after reset keeps LOP")
    feed(context, [pointer_word(100)] * 2 + [pointer_word(100, ndf=NDF_ENABLED)] + [pointer_word(100)] * 2)
    check(context.state == LOP, "NDF between new pointers keeps LOP")
    feed(context, [pointer_word(100)])
    check(context.state == NORM and context.cur == 100, "third new pointer after the NDF enters NORM")


def test_justification():
    context = locked(100)

    # i-bits inverted
    events = feed(context, [pointer_word(100 ^ I_BITS)])
    check(events == ["inc"] and context.cur == 101, "increment accepted")

    # three frames later is still too soon, the fourth is allowed
    feed(context, [pointer_word(101)] * 2)
    events = feed(context, [pointer_word(101 ^ D_BITS)])
    check(events == ["inv"] and context.cur == 101, "decrement 3 frames after a change ignored")
    events = feed(context, [pointer_word(101 ^ D_BITS)])
    check(events == ["dec"] and context.cur == 100, "decrement 4 frames after a change accepted")

    # majority vote over five bits
    context = locked(0)
    three = 0b1010100000
    events = feed(context, [pointer_word(three)])
    check(events == ["inc"] and context.cur == 1, "three i-bits give an increment")
    context = locked(0)
    events = feed(context, [pointer_word(0b1010000000)])
    check(events == ["new"], "two i-bits give a new pointer")
    context = locked(0)
    events = feed(context, [pointer_word(0b1111110000)])
    check(events == ["inv"], "three i-bits and three d-bits are invalid")

    # wrap at both ends
    context = locked(782)
    feed(context, [pointer_word(782 ^ I_BITS)])
    check(context.cur == 0, "increment wraps 782 to 0")
    context = locked(0)
    feed(context, [pointer_word(0 ^ D_BITS)])
    check(context.cur == 782, "decrement wraps 0 to 782")


def test_new_pointer():
    context = locked(200)
    events = feed(context, [pointer_word(450)] * 2 + [pointer_word(200)] + [pointer_word(450)] * 2)
    check(events == ["new", "new", "norm", "new", "new"] and context.cur == 200,
          "old pointer restarts the count")
    events = feed(context, [pointer_word(450)])
    check(context.cur == 450 and context.state == NORM, "third new pointer after the break accepted")

    context = locked(200)
    feed(context, [pointer_word(450), pointer_word(451), pointer_word(450), pointer_word(450)])
    check(context.cur == 200, "a different value restarts the count")
    feed(context, [pointer_word(450)])
    check(context.cur == 450, "three equal values accepted")

    context = locked(200)
    _, changed, resync, _ = context.receive(pointer_word(600, ndf=NDF_ENABLED))
    check(changed and resync and context.cur == 600, "NDF accepted at once")
    context = locked(200)
    feed(context, [pointer_word(600, ndf=0b1000)])
    check(context.cur == 600, "NDF with one bit error accepted")
    context = locked(200)
    events = feed(context, [pointer_word(900, ndf=NDF_ENABLED)])
    check(events == ["inv"] and context.cur == 200, "NDF with an invalid offset is invalid")

    # eight NDF-enabled pointers in a row give LOP, and any other pointer restarts the count
    context = locked(100)
    feed(context, [pointer_word(100 + 7 * i, ndf=NDF_ENABLED) for i in range(7)])
    check(context.state == NORM and context.cur == 142, "7 NDF-enabled pointers keep NORM")
    feed(context, [pointer_word(142)] + [pointer_word(150 + i, ndf=NDF_ENABLED) for i in range(7)])
    check(context.state == NORM and context.cur == 156, "a normal pointer restarts the NDF count")
    _, changed, resync, _ = context.receive(pointer_word(300, ndf=NDF_ENABLED))
    check(context.state == LOP and not changed and not resync, "the 8th NDF-enabled pointer in a row gives LOP")
    events = feed(context, [pointer_word(310 + i, ndf=NDF_ENABLED) for i in range(9)])
    check(events == ["ndf"] * 9 and context.state == LOP and context.cur == 156,
          "NDF-enabled pointers after the 8th keep LOP and cur")


def test_loss_of_pointer():
    context = locked(300)
    feed(context, [pointer_word(1000)] * 7 + [pointer_word(300)])
    check(context.state == NORM, "7 invalid pointers keep NORM")
    feed(context, [pointer_word(1000)] * 7)
    check(context.state == NORM, "7 more keep NORM")
    feed(context, [pointer_word(1000)])
    check(context.state == LOP, "the 8th consecutive invalid pointer gives LOP")
    _, changed, resync, _ = context.receive(pointer_word(500, ndf=NDF_ENABLED))
    check(context.state == LOP and context.cur == 300 and not changed and not resync, "NDF keeps LOP")
    feed(context, [pointer_word(300)] * 3)
    check(context.state == NORM and context.cur == 300, "3 valid pointers leave LOP")


def test_ais():
    context = locked(300)
    feed(context, [AIS_WORD] * 2 + [pointer_word(300)] + [AIS_WORD] * 2)
    check(context.state == NORM, "broken AIS keeps NORM")
    feed(context, [AIS_WORD])
    check(context.state == AIS, "3 AIS give AIS")
    feed(context, [pointer_word(300)] * 2)
    check(context.state == AIS, "2 valid pointers keep AIS")
    feed(context, [pointer_word(300)])
    check(context.state == NORM, "3 valid pointers leave AIS")

    context = locked(300)
    feed(context, [AIS_WORD] * 3 + [pointer_word(50, ndf=NDF_ENABLED)])
    check(context.state == NORM and context.cur == 50, "NDF leaves AIS")
    context = locked(300)
    feed(context, [AIS_WORD] * 3 + [pointer_word(1000)] * 8)
    check(context.state == LOP, "8 invalid pointers take AIS to LOP")
    feed(context, [AIS_WORD] * 3)
    check(context.state == AIS, "3 AIS take LOP to AIS")


def test_concatenation():
    context = Context(False)
    check(context.state == LOPC, "member starts in LOPC")
    feed(context, [concatenation_word()] * 3)
    check(context.state == CONC, "3 indications give CONC")
    feed(context, [pointer_word(0x3FF)] * 8)
    check(context.state == LOPC, "8 invalid give LOPC")
    feed(context, [concatenation_word()] * 3 + [AIS_WORD] * 3)
    check(context.state == AISC, "3 AIS give AISC")
    feed(context, [pointer_word(5)] * 8)
    check(context.state == LOPC, "8 invalid take AISC to LOPC")


def test_service():
    interpreter = Interpreter(0xFF00)
    words = [pointer_word(10)] * 4 + [concatenation_word()] * 12 + [pointer_word(10)] * 4 + [concatenation_word()] * 12
    for _ in range(3):
        result = interpreter.frame(words)
    check(all(result.in_service) and all(result.skip), "all eight in service after 3 frames")
    words[8] = AIS_WORD
    for _ in range(3):
        result = interpreter.frame(words)
    check(not result.in_service[0] and all(result.in_service[1:]), "AISC on a member stops its tributary")
    check(result.states[8] == AISC and result.states[0] == NORM, "only the member changes state")


def test_map_change():
    interpreter = Interpreter(0xFF00)
    words = [pointer_word(10)] * 4 + [concatenation_word()] * 12
    for _ in range(3):
        interpreter.frame(words + words)
    interpreter.set_map(0xFF02)
    check(interpreter.contexts[16].state == NORM and interpreter.contexts[17].state == LOPC,
          "map change resets the contexts that change kind")
    check(interpreter.contexts[1].state == NORM and interpreter.contexts[20].state == CONC,
          "map change keeps the others")


def test_gmp():
    for ts in (1, 2):
        n = gmp.words_per_request(ts)
        for cm in (0, 1, 7303, 7304, 14601, 14606, gmp.P - 1, gmp.P):
            accumulator = gmp.Accumulator(cm, ts)
            total = 0
            agree = True
            for k in range(gmp.requests_per_frame(ts) + 5):
                flags, count = accumulator.step()
                agree &= flags == gmp.direct_flags(k, cm, ts) and count == sum(flags)
                if k < gmp.requests_per_frame(ts):
                    total += count
            check(agree, "accumulator equals direct form, ts %d, Cm %d" % (ts, cm))
            check(gmp.server_frame(cm, ts) == cm, "server frame total, ts %d, Cm %d" % (ts, cm))
            check(total == cm, "server frame carries Cm words, ts %d, Cm %d (%d)" % (ts, cm, total))
            check(len(gmp.byte_flags(flags, ts)) == 16 and n * ts == 16, "16 byte positions per request")

    # ts 2 carries two bytes per data word, stuff positions are zero
    flags = [True, False] * 4
    data = gmp.response(flags, 2, iter(range(1, 100)))
    check(data == [1, 2, 0, 0, 3, 4, 0, 0, 5, 6, 0, 0, 7, 8, 0, 0], "ts 2 response bytes")
    check([gmp.fill_fault(fill) for fill in (31, 32, 1984, 1985, 4096, 4500)] ==
          ["underflow", None, None, "overflow", "overflow", "overflow"],
          "fill limits, with the writer's lead counted in full")

    # remainders of x^8 (x^3+x^2+1) and x^23 (x^6+x^2+1), worked out by repeated shifts
    check(gmp.crc8(0x00, 0x01) == 0x0D, "crc-8 of a single last bit")
    check(gmp.crc8(0x80, 0x00) == 0x45, "crc-8 of a single first bit")
    check(gmp.crc8(0x80, 0x01) == 0x48, "crc-8 is linear")

    # remainders of x^5 (x+1) and x^14 (x^4+x^2+x)
    check(gmp.crc5(0x001) == 0x03, "crc-5 of a single last bit")
    check(gmp.crc5(0x200) == 0x16, "crc-5 of a single first bit")
    check(gmp.crc5(0x201) == 0x15, "crc-5 is linear")

    # 7303 = 114 * 64 + 7, equal to the previous announcement
    check(gmp.jc_bytes(7303, 7303, 0)[:2] == [0x72, 0x1C], "JC1 and JC2 of Cm 7303")

    # steps of one or two send Cm(t-1) = 7310 (01 1100 1000 1110) with the inversion pattern
    check(gmp.c_bits(7311, 7310) == (0b11011000100100, 0b10), "+1 inverts C1, C3 to C13")
    check(gmp.c_bits(7309, 7310) == (0b00100111011011, 0b01), "-1 inverts C2, C4 to C14")
    check(gmp.c_bits(7312, 7310) == (0b00010100010111, 0b10), "+2 inverts C2, C3, C6, C7, C10, C11 and C14")
    check(gmp.c_bits(7308, 7310) == (0b11101011101000, 0b01), "-2 inverts C1, C4, C5, C8, C9, C12 and C13")
    check(gmp.c_bits(7313, 7310) == (7313, 0b11) and gmp.c_bits(7307, 7310) == (7307, 0b11),
          "larger steps in binary")
    check(gmp.jc_word(7312, 7310, 0) >> 24 == 0x145EA1, "JC1 to JC3 of a +2 step")
    check(all(gmp.decode_c_bits(*gmp.c_bits(7310 + step, 7310), 7310) == 7310 + step for step in range(-5, 6)),
          "the far end rebuilds Cm(t)")
    check(gmp.split_cn(29213, 2) == (14606, 1), "Cn 29213 in two-byte words")


def test_cm_engine():
    # 9369 and 37449 bytes per 125 us (17010 core cycles), scaled to 13272 core cycles
    check(gmp.VC_FRAME_BYTES == {1: 9369, 2: 37449}, "VC bytes per frame %s" % gmp.VC_FRAME_BYTES)
    check(gmp.NOMINAL == {1: 7310, 2: 29219}, "nominal Cn %s" % gmp.NOMINAL)
    check(gmp.split_cn(gmp.NOMINAL[2], 2) == (14609, 1), "nominal Cm and CnD for ts 2")

    engine = gmp.CmEngine(1)
    engine.start(0, 500)
    check(engine.state == gmp.IDLE and engine.announced == 0, "IDLE below the threshold")
    engine.start(0, 1024)
    check(engine.state == gmp.ARMED and engine.announced == 7310, "ARMED announces the nominal Cm")
    engine.start(0, 2000)
    check(engine.state == gmp.ACTIVE and engine.active == 7310, "ACTIVE takes the nominal Cm")

    # fill grew by 80 bytes: 7310 + 80 + 80 / 8
    engine.start(1104, 0)
    check(engine.announced == 7400, "Cn follows the fill (%d)" % engine.announced)
    engine.fault()
    engine.start(0, 0)
    check(engine.state == gmp.FAULT and engine.announced == 0, "FAULT announces 0")
    engine.start(0, 0)
    check(engine.state == gmp.IDLE, "FAULT leaves to IDLE once Cm 0 is active")

    # D1 to D10 carry the sum of CnD, which a VC-4-16c at NOM moves by one every frame
    engine = gmp.CmEngine(2)
    words = [engine.start(0, 1024) for _ in range(2)]
    check([(word >> 11) & 0x3E0 | (word >> 8) & 0x1F for word in words] == [1, 2],
          "D of the two starts that announce NOM (%s)" % ["%012x" % word for word in words])
    engine.restart()
    check(engine.cnd_total == 2, "a restart keeps the sum of CnD")


def test_word_format():
    builder = Builder("format", 2, 0xFF02, [5, 782, 0, 300, 700, 0, 0, 0], 0x0000BEEF)
    scenario = builder.build()
    words, _ = Mapper(scenario).run()
    row = 3 * 1080
    check(words[0][0][row] == 0x686B6869, "H1 of AU-4s 0 to 3 in word 0, lane 0 first")
    check(words[0][0][row + 12] == 0x050E002C, "H2 of AU-4s 0 to 3 in word 12")
    check(words[0][0][row + 1] == 0x9B9B9B9B and words[0][0][row + 13] == 0xFFFFFFFF,
          "concatenation indications of AU-4s 4 to 7")

    # J1 where the offset puts it, counted in slots from row 3 word 36
    for t, offset in ((0, 5), (1, 782), (2, 0), (3, 300), (4, 700)):
        slots = 1044 if t < 4 else 4176
        position = (12 if t < 4 else 48) * offset
        f, row = divmod(3 + position // slots, 9)
        if t < 4:
            word, lane = 36 + position % slots, t
        else:
            word, lane = 36 + position % slots // 4, position % 4
        value = (words[t // 4][f][row * 1080 + word] >> (24 - 8 * lane)) & 0xFF
        check(value == 0x4A, "J1 of tributary %d at frame %d row %d word %d" % (t, f, row, word))


def test_path_overhead():
    builder = Builder("poh", 6, 0xFF02, [100, 0, 782, 391, 200, 0, 0, 0], 0x00005678)
    scenario = builder.build()
    words, _ = Mapper(scenario).run()
    results = interpret(scenario.map_value, scenario.pointers)
    extractors = extract(scenario.map_value, scenario.tributaries(), words, results)
    for t, extractor in extractors.items():
        x = 16 if t >= 4 else 4
        row = 260 * x + 1
        values = extractor.values
        check(len(values) > 9 * row, "tributary %d stored a whole VC frame" % t)

        # J1 first, then every 9 rows; the other POH bytes of the bench's VC are zero
        j1 = [i for i in range(0, len(values), row) if i // row % 9 == 0]
        other = [i for i in range(0, len(values), row) if i // row % 9 != 0]
        check(all(values[i] == 0x4A for i in j1), "tributary %d: J1 every %d bytes" % (t, 9 * row))
        check(all(values[i] == 0x00 for i in other), "tributary %d: POH byte every %d bytes" % (t, row))


def test_end_to_end():
    builder = Builder("short", 8, 0xFF02, [782, 0, 17, 400, 650, 0, 0, 0], 0x00001234)
    builder.justify(0, 6, ACT_POSITIVE)
    builder.justify(1, 6, ACT_NEGATIVE)
    builder.justify(4, 6, ACT_NEGATIVE)
    scenario = builder.build()
    mapper = Mapper(scenario)
    words, sources = mapper.run()
    results = interpret(scenario.map_value, scenario.pointers)
    extractors = extract(scenario.map_value, scenario.tributaries(), words, results)
    errors, _, _ = cross_check(builder, scenario, mapper, sources, results, extractors)
    check(not errors, "end to end: " + "; ".join(errors[:3]))
    check(all(len(extractors[t].locations) > 0 for t in scenario.tributaries()), "every tributary stored bytes")


def main():
    tests = [test_acceptance, test_justification, test_new_pointer, test_loss_of_pointer, test_ais,
             test_concatenation, test_service, test_map_change, test_gmp, test_cm_engine, test_word_format,
             test_path_overhead, test_end_to_end]
    for test in tests:
        before = len(failures)
        test()
        print("%-22s %s" % (test.__name__[5:], "ok" if len(failures) == before else "FAILED"))
    for message in failures:
        print("  " + message)
    print("selftest %s" % ("FAILED (%d)" % len(failures) if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
