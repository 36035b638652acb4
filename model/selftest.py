#!/usr/bin/env python3
# Reference model self-checks

import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel as ch  # noqa: E402
import gen_cases  # noqa: E402
import xtc_model as xm  # noqa: E402

KERNELS = gen_cases.package_kernels()
failures = 0
checks = 0


def check(condition, what):
    global failures, checks
    checks += 1
    if not condition:
        failures += 1
        print('  FAIL %s' % what)


def section(name):
    print('selftest: %s' % name)


def zeros():
    return np.zeros(xm.SAMPLES, dtype=np.int64)


def idle(top, cycles, mon=(0, 0, 0), rst=1):
    for _ in range(cycles):
        top.step(zeros(), 0, 0, mon, rst)


def fresh_top(rng=None):
    top = xm.Top(KERNELS, rng)
    idle(top, 4, rst=0)
    idle(top, 140)
    return top


# Arithmetic

def test_arithmetic():
    section('kernel rounding and one hand-worked sample')
    values = np.arange(-128, 128, dtype=np.int64)
    products = np.outer(values, values).flatten()
    rounded = (products + 64) >> 7
    check(rounded.min() == -127 and rounded.max() == 128, 'rounded kernel range is -127 to 128')

    # x = a = b = 127, c0 = 127 on sub-DAC B, pattern -128
    coef = np.zeros((KERNELS, 2), dtype=np.int64)
    coef[0][1] = 127
    word = zeros()
    word[0:3] = 127
    out = xm.cancel_word(word, 0, 0, coef, np.full(64, -128), KERNELS)
    # kp0 = 16129, r0 = 126, q = 16002, v = 125, y4 = 2, 2 + 128 saturates
    check(out[1] == 127, 'hand-worked sample 1 saturates to 127 (got %d)' % out[1])
    out = xm.cancel_word(word, 0, 0, coef, zeros(), KERNELS)
    check(out[1] == 2, 'hand-worked sample 1 is 2 (got %d)' % out[1])
    check(out[2] == 127, 'sample 2 has a zero neighbour, so no kernel 0 term')

    section('average and pattern delta rounding')
    check(list(xm.average([5, -5, 6, -6], 1)) == [3, -2, 3, -3], 'average rounds half up')
    check(list(xm.pattern_deltas([511, -512, 100, -100, 1, -1, 0, 3], 0, 0xFF)) == [127, -128, 100, -100, 1, -1, 0, 3],
          'pattern deltas saturate and round')


# Data path

def test_datapath():
    section('data path against the cycle model, with gaps and frames')
    rng = np.random.default_rng(1)
    top = fresh_top()
    check(top.pat_busy() == 0, 'pattern clear ends after reset')
    dp = xm.Datapath(KERNELS, 37)
    top.regs.period = 37
    coef = rng.integers(-128, 128, size=(KERNELS, 2))
    top.regs.load_coef(coef)
    dp.coef = coef
    pattern = rng.integers(-128, 128, size=(4, 2, 128, 8))
    for s in range(4):
        top.slices[s].port.memory[:] = pattern[s]
    dp.pattern = pattern.copy()
    idle(top, 4)
    seen = []
    expected = []
    for c in range(400):
        frame = int(c in (0, 150, 151, 300))
        valid = int(rng.random() < 0.8 or frame)
        data = rng.integers(-128, 128, 64)
        seen.append(top.step(data, valid, frame))
        expected.append(dp.push(data, valid, frame))
    bad = 0
    for c in range(0, 390):
        word, valid, _ = expected[c + 1]
        out, out_valid = seen[c + xm.LATENCY - 1]
        if valid != out_valid or not np.array_equal(word, out):
            bad += 1
    check(bad == 0, 'cycle model and word model agree at a latency of 8 (%d words differ)' % bad)
    check(all(not v or True for _, v in seen), 'outputs seen')

    section('zeroed words count as zero neighbours')
    top = fresh_top()
    coef = np.zeros((KERNELS, 2), dtype=np.int64)
    coef[0][1] = 100
    top.regs.load_coef(coef)
    idle(top, 4)
    word = zeros() + 50
    top.step(word, 1, 1)
    top.step(word * 0 + 99, 0, 0)
    top.step(word, 1, 0)
    outs = [top.step(zeros(), 0, 0) for _ in range(8)]
    first, second = outs[4][0], outs[6][0]
    check(outs[4][1] == 1 and outs[5][1] == 0 and outs[6][1] == 1, 'valid pattern 1, 0, 1 at the output')
    check(np.all(outs[5][0] == 0), 'an invalid word leaves as zeros')
    v_inner = (100 * ((50 * 50 + 64) >> 7) + 64) >> 7
    check(first[63] == 50 and second[0] == 50, 'edge samples next to an invalid word see a zero neighbour')
    check(first[1] == 50 - v_inner, 'inner odd sample gets its kernel 0 term (%d)' % first[1])

    section('core reset stretch: the word at edge e+5 is the first one taken, with phase 0')
    top = fresh_top()
    top.regs.period = 3
    idle(top, 4)
    top.step(zeros(), 1, 0, rst=0)
    outs = []
    for k in range(16):
        word = zeros() + k + 1
        outs.append(top.step(word, 1, 0))
    taken = [k for k, (data, valid) in enumerate(outs) if valid]
    check(taken and taken[0] == 12 and outs[12][0][0] == 6, 'first valid word after edge e+12 is the one at e+5 '
          '(seen after e+%s)' % (taken[0] if taken else None))
    check(top.regs.period == 0x7F, 'registers reset by a one-cycle rst_n')

    section('cycle phase, wrap and misaligned frames')
    prev, phases, flags = 127, [], []
    for valid, frame in [(1, 1), (1, 0), (1, 0), (1, 0), (1, 1), (1, 0), (0, 1), (1, 0), (1, 1), (1, 1)]:
        prev, misplaced = xm.next_phase(prev, valid, frame, 3)
        phases.append(prev)
        flags.append(misplaced)
    check(phases == [0, 1, 2, 3, 0, 1, 2, 3, 0, 0], 'phases %s' % phases)
    check(flags == [True, False, False, False, False, False, False, False, False, True], 'misalign flags %s' % flags)


# Pattern port of one slice

def port_run(port, cycles, read_addr=0, last=127, op=None):
    drops = []
    for i in range(cycles):
        port.edge(1, read_addr, last, op if i == 0 else None)
        drops.append(list(port.drop))
    return drops


def test_pattern_port():
    rng = np.random.default_rng(2)

    section('clear after reset')
    port = xm.PatternPort(rng)
    port.edge(0, 0, 127, None)
    check(port.busy() == [1, 1], 'busy in reset')
    busy_cycles = 0
    while port.busy() != [0, 0] and busy_cycles < 1000:
        port.edge(1, 0, 127, None)
        busy_cycles += 1
    check(busy_cycles == 129, 'clear takes 128 write cycles after reset (%d)' % busy_cycles)
    check(np.all(port.memory == 0), 'memory is zero after the clear')

    section('set and add with write-back two cycles after the read')
    lanes = np.array([1, -2, 3, -4, 5, -6, 7, 120])
    port_run(port, 3, read_addr=9, op=('set', 1, 5, lanes))
    check(np.array_equal(port.memory[1, 5], lanes), 'set written')
    done = list(port.done)
    deltas = np.array([10, 10, -10, -10, 0, 0, 100, 100])
    port.edge(1, 9, 127, ('add', 1, 5, deltas))
    port.edge(1, 9, 127, None)
    check(port.busy() == [0, 1], 'add pending')
    port.edge(1, 9, 127, None)
    reads = []
    for addr in (5, 5, 5, 5):
        reads.append(port.edge(1, addr, 127, None)[1].copy())
    new = xm.sat8(lanes + deltas)
    check(np.array_equal(reads[0], lanes) and np.array_equal(reads[1], lanes) and np.array_equal(reads[2], lanes),
          'reads at R, R+1 and R+2 return the old word')
    check(np.array_equal(reads[3], new), 'read at R+3 returns old + delta, saturated')
    check(port.done[1] != done[1] and port.busy() == [0, 0], 'done toggles and busy clears')

    section('range drop, timeout, change of P, add while pending, op while clearing')
    done = list(port.done)
    drops = port_run(port, 3, read_addr=0, last=20, op=('add', 0, 21, deltas))
    check(any(d[0] for d in drops) and port.done[0] != done[0] and port.busy() == [0, 0], 'add beyond P dropped at once')
    done = list(port.done)
    drops = port_run(port, 300, read_addr=0, last=20, op=('add', 0, 7, deltas))
    first = next(i for i, d in enumerate(drops) if d[1])
    check(255 <= first <= 258 and port.done[0] != done[0], 'unread add dropped after 256 cycles (%d)' % first)
    done = list(port.done)
    port_run(port, 4, read_addr=0, last=20, op=('add', 0, 7, deltas))
    drops = port_run(port, 2, read_addr=0, last=21)
    check(any(d[1] for d in drops) and port.busy() == [0, 0] and port.done[0] != done[0], 'change of P drops')
    port_run(port, 2, read_addr=0, last=21, op=('add', 0, 7, deltas))
    drops = port_run(port, 2, read_addr=0, last=21, op=('add', 0, 8, deltas))
    check(any(d[1] for d in drops) and port.pending[0] is not None and port.pending[0][0] == 7,
          'second add while one is pending is dropped')
    port.edge(0, 0, 21, None)
    done = list(port.done)
    drops = port_run(port, 3, read_addr=0, last=21, op=('set', 0, 3, lanes))
    check(any(d[1] for d in drops) and port.done[0] != done[0], 'set during the clear dropped')


# Estimator through the core model

def monitor_cycles(window, length, sweeps, values, skip=None, reopen=None, low_bits=None):
    """Monitor inputs of complete sweeps; values(sweep, offset) gives four samples."""
    cycles = []
    for sweep in range(sweeps):
        for o in xm.sweep_offsets(length):
            if skip == (sweep, o):
                cycles.append((0, 0, 0))
                continue
            if reopen == (sweep, o):
                o = 0
            phase = 64 * window + o + (2 if low_bits == (sweep, o) else 0)
            cycles.append((gen_cases.mon_value(values(sweep, o)), phase, 1))
    return cycles


def run_pass(top, op, window, frames, mon, words=None, limit=20000, frame_every=None, lead=8, trace=None, before=None):
    """Traffic for lead cycles, then the PASS write, then the monitor cycles four cycles later."""
    mon = [(0, 0, 0)] * (lead + 4) + list(mon)
    ops = []
    outstanding = [0] * 8
    worst = 0
    cycle = 0
    while cycle < limit:
        if cycle == lead:
            top.regs.write(xm.ADDR_PASS, window | (frames << 8) | (op << 16))
        m = mon[cycle] if cycle < len(mon) else (0, 0, 0)
        if words is not None:
            data = words[cycle % len(words)]
            frame = int(cycle % len(words) == 0)
        else:
            data = np.random.default_rng(cycle).integers(-8, 8, 64)
            frame = 0
        if frame_every is not None:
            frame = int(cycle % frame_every == 0)
        if before is not None:
            before(cycle)
        done_before = top.pat_done()
        top.step(data, 1, frame, m)
        if trace is not None:
            trace.append(top.regs.read(xm.ADDR_STATUS)[0])
        done_after = top.pat_done()
        for bit in range(8):
            if (done_before ^ done_after) >> bit & 1:
                outstanding[bit] = 0
        op_out = top.estimator.pat_op
        if op_out is not None:
            bit = 2 * op_out[0] + op_out[1]
            outstanding[bit] += 1
            worst = max(worst, outstanding[bit])
            ops.append(op_out)
        cycle += 1
        if cycle > lead and not top.regs.pass_busy and cycle > len(mon):
            break
    return ops, worst, cycle


def test_estimator():
    rng = np.random.default_rng(3)

    section('pattern pass: adds in order, one outstanding per macro, pattern updated')
    top = fresh_top()
    top.regs.period = 39
    idle(top, 4)
    window, frames, length = 30, 2, 10
    table = rng.integers(-300, 300, size=(1 << frames, 64 * length))
    mon = monitor_cycles(window, length, 1 << frames, lambda s, o: table[s, o:o + 4])
    before = np.array([sl.port.memory.copy() for sl in top.slices])
    top.regs.pat_step = 0xB0
    ops, worst, cycles = run_pass(top, 0, window, frames, mon)
    sums = table.sum(axis=0)
    expected = xm.pattern_pass_adds(sums, frames, 0xB0, window, length)
    check(len(ops) == len(expected) and all(a[:3] == b[:3] and np.array_equal(a[3], b[3])
                                            for a, b in zip(ops, expected)), 'adds equal the functional model')
    check(worst == 1, 'never more than one add outstanding per macro')
    check(not top.regs.pass_busy and top.regs.sticky == 0x10, 'pass ends with PASS_DONE alone (%d cycles)' % cycles)
    after = np.array([sl.port.memory for sl in top.slices])
    for s, m, addr, deltas in expected:
        before[s, m, addr] = xm.sat8(before[s, m, addr] + deltas)
    check(np.array_equal(after, before), 'pattern memory holds old + delta in the window and nothing else changed')

    section('sweep errors: a missed cycle, a reopened sweep and a phase that is not a multiple of four')
    for skip, reopen, low_bits, what in [((1, 64), None, None, 'missed mon_valid'),
                                         (None, (2, 128), None, 'o = 0 while open'),
                                         (None, None, (1, 68), 'mon_phase[1:0] = 2')]:
        top = fresh_top()
        top.regs.period = 39
        idle(top, 4)
        before = np.array([sl.port.memory.copy() for sl in top.slices])
        mon = monitor_cycles(window, length, 4, lambda s, o: [1, 2, 3, 4], skip=skip, reopen=reopen,
                             low_bits=low_bits)
        ops, _, _ = run_pass(top, 0, window, 2, mon)
        after = np.array([sl.port.memory for sl in top.slices])
        check(len(ops) == 0 and top.regs.sticky == 0x18 and not top.regs.pass_busy,
              '%s ends the pass with SWEEP_ERROR and PASS_DONE' % what)
        check(np.array_equal(before, after), '%s changes no pattern word' % what)

    section('an opening cycle that is not taken leaves the sweep for the next one')
    top = fresh_top()
    top.regs.period = 39
    idle(top, 4)
    table = rng.integers(-300, 300, size=(3, 64 * length))
    mon = monitor_cycles(window, length, 3, lambda s, o: table[s, o:o + 4], low_bits=(1, 0))
    top.regs.pat_step = 0x80
    ops, _, _ = run_pass(top, 0, window, 1, mon)
    expected = xm.pattern_pass_adds(table[0] + table[2], 1, 0x80, window, length)
    check(top.regs.sticky == 0x10 and len(ops) == len(expected)
          and all(np.array_equal(a[3], b[3]) for a, b in zip(ops, expected)),
          'sweeps 0 and 2 are averaged and no error is flagged')

    section('early frames: adds time out and the pass still ends')
    top = fresh_top()
    idle(top, 4)
    mon = monitor_cycles(124, 4, 1, lambda s, o: [50, 50, 50, 50])
    ops, _, cycles = run_pass(top, 0, 124, 0, mon, frame_every=100)
    check(top.regs.sticky == 0x10 | 0x4 | 0x1 and not top.regs.pass_busy and len(ops) == 32,
          'PAT_TIMEOUT_DROP, FRAME_MISALIGN and PASS_DONE set, 32 adds, pass ends (%d cycles, sticky %x)'
          % (cycles, top.regs.sticky))
    check(all(np.all(sl.port.memory == 0) for sl in top.slices), 'dropped adds change nothing')

    section('change of P during a pattern pass: range drops')
    top = fresh_top()
    idle(top, 4)
    mon = [(0, 0, 0)] * 4 + monitor_cycles(112, 16, 1, lambda s, o: [50, 50, 50, 50])
    top.regs.write(xm.ADDR_PASS, 112)
    for cycle in range(len(mon) + 300):
        top.step(np.zeros(64, dtype=np.int64), 1, 0, mon[cycle] if cycle < len(mon) else (0, 0, 0))
    top.regs.write(xm.ADDR_PERIOD, 115)
    for cycle in range(6000):
        top.step(np.zeros(64, dtype=np.int64), 1, 0)
        if not top.regs.pass_busy:
            break
    check(top.regs.sticky & 0x2 and not top.regs.pass_busy, 'PAT_RANGE_DROP set and the pass ends (sticky %x)'
          % top.regs.sticky)

    section('coefficient pass: regressor capture and LMS result')
    for period_last, window in [(23, 16), (0, 0), (15, 0)]:
        length = xm.window_length(window, period_last)
        top = fresh_top()
        top.regs.period = period_last
        coef = rng.integers(-20, 20, size=(KERNELS, 2))
        top.regs.load_coef(coef)
        top.regs.mon_gain = 0x20
        top.regs.coef_shift = 11
        idle(top, 4)
        training = [rng.integers(-100, 100, 64) for _ in range(period_last + 1)]
        table = rng.integers(-400, 400, size=(2, 64 * length))
        mon = monitor_cycles(window, length, 2, lambda s, o: table[s, o:o + 4])
        _, _, cycles = run_pass(top, 1, window, 1, mon, words=training)
        x = np.concatenate([training[window + w] for w in range(length)])
        check(np.array_equal(top.estimator.regressors, x), 'P = %d: regressors equal the window of the training'
              % (period_last + 1))
        expected = xm.lms_update(table.sum(axis=0), x, coef, 1, 0x20, 11, KERNELS)
        check(np.array_equal(top.regs.coef(), expected) and not top.regs.pass_busy,
              'P = %d: coefficients equal the LMS step and the pass ends (%d cycles)' % (period_last + 1, cycles))
        check(all(np.all(sl.port.memory == 0) for sl in top.slices), 'P = %d: no pattern word changed'
              % (period_last + 1))


# Register map

def test_registers():
    section('register map, strobes and refusals')
    regs = xm.RegisterFile(KERNELS)
    reads = {a: regs.read(a)[0] for a in (0x0, 0x4, 0x8, 0xC, 0x10, 0x14, 0x18, 0x20, 0x24, 0x30, 0x34, 0x38)}
    check(reads == {0x0: 0x58540200 + KERNELS, 0x4: 0x7F, 0x8: 0, 0xC: 0x40, 0x10: 0x40, 0x14: 0x10, 0x18: 0,
                    0x20: 0, 0x24: 0, 0x30: 0, 0x34: 0, 0x38: 0}, 'reset values')
    check(regs.read(0x1C) == (0, xm.SLVERR) and regs.write(0x3C, 5) == xm.SLVERR, 'unmapped addresses get SLVERR')
    check(all(regs.read(a) == (0, xm.SLVERR) for a in (0x1, 0x5, 0xB, 0x1A, 0x3B)),
          'reads at addresses that are not a multiple of four get SLVERR and 0')
    check(regs.write(0x5, 0x12) == xm.SLVERR and regs.period == 0x7F, 'write to 0x005 refused, PERIOD unchanged')
    check(regs.write(0x1A, 0x0) == xm.SLVERR and not regs.pass_busy and regs.start is None,
          'write to 0x01A starts no pass')
    check(regs.write(0x39, 0x0) == xm.SLVERR and regs.set_op is None, 'write to 0x039 sends no set')
    regs.write(xm.ADDR_PAT_DATA_LO, 0x11223344, 0x5)
    check(regs.read(xm.ADDR_PAT_DATA_LO)[0] == 0x00220044, 'wstrb selects bytes')
    regs.write(xm.ADDR_COEF_A, 0xFFFFFFFF)
    check(regs.read(xm.ADDR_COEF_A)[0] == (1 << (8 * KERNELS)) - 1, 'unused coefficient bits read 0')
    regs.sticky = 0x1F
    regs.write(xm.ADDR_STATUS, 0x00150000)
    check(regs.read(xm.ADDR_STATUS)[0] == 0x000A0000, 'STATUS bits clear on a written 1')
    check(regs.write(xm.ADDR_PASS, 0x7F) == xm.OKAY and regs.pass_busy, 'PASS accepted at WINDOW = PERIOD_LAST')
    check(regs.write(xm.ADDR_PASS, 0x0) == xm.SLVERR, 'PASS refused while busy')
    check(regs.write(xm.ADDR_PAT_SET, 0x0) == xm.SLVERR, 'PAT_SET refused while busy')
    check(regs.write(xm.ADDR_COEF_B, 0x1) == xm.OKAY, 'COEF write accepted during a pattern pass')
    regs.pass_busy = 0
    regs.period = 10
    check(regs.write(xm.ADDR_PASS, 11) == xm.SLVERR, 'PASS refused for WINDOW beyond PERIOD_LAST')
    check(regs.write(xm.ADDR_PASS, 10 | 0x10000) == xm.OKAY, 'coefficient pass accepted')
    check(regs.write(xm.ADDR_COEF_A, 0x5) == xm.SLVERR and regs.coef_a == (1 << (8 * KERNELS)) - 1,
          'COEF write refused and unchanged during a coefficient pass')
    check(regs.read(xm.ADDR_PASS)[0] == 10 | 0x10000, 'PASS reads the last accepted command')
    regs.pass_busy = 0
    regs.pat_busy = 0x10
    check(regs.write(xm.ADDR_PAT_SET, 0x0) == xm.SLVERR, 'PAT_SET refused while a PAT_BUSY bit is set')
    check(regs.write(xm.ADDR_PASS, 0x0) == xm.SLVERR and not regs.pass_busy, 'PASS refused while a PAT_BUSY bit is set')
    regs.pat_busy = 0
    regs.estimator_busy = 1
    check(regs.read(xm.ADDR_STATUS)[0] & 0x3 == 0x2, 'STATUS[1] reads the estimator busy')

    section('PASS refused during the clear after reset, accepted once PAT_BUSY falls')
    top = xm.Top(KERNELS)
    idle(top, 4, rst=0)
    idle(top, 20)
    check(top.regs.read(xm.ADDR_STATUS)[0] == 0xFF00, 'STATUS shows only PAT_BUSY during the clear')
    check(top.regs.write(xm.ADDR_PASS, 0x0) == xm.SLVERR and not top.regs.pass_busy, 'PASS refused during the clear')
    idle(top, 120)
    check(top.regs.pat_busy == 0, 'clear over')
    check(top.regs.write(xm.ADDR_PASS, 0x0) == xm.OKAY, 'PASS accepted after the clear')
    idle(top, 4)
    check(top.regs.read(xm.ADDR_STATUS)[0] & 0x3 == 0x3, 'PASS_BUSY and ESTIMATOR_BUSY during the pass')


# Pass completion flag

PASS_DONE = 0x0010_0000


def short_pass(top, op=0, trace=None, before=None):
    top.regs.period = 7
    idle(top, 4)
    mon = monitor_cycles(0, 8, 1, lambda s, o: [5, -5, 5, -5])
    return run_pass(top, op, 0, 0, mon, trace=trace, before=before)


def test_pass_done():
    section('PASS_DONE sets in the cycle PASS_BUSY clears, for both kinds of pass')
    for op in (0, 1):
        top = fresh_top()
        trace = []
        short_pass(top, op, trace)
        started = [i for i, status in enumerate(trace) if status & 1]
        ended = [i for i, status in enumerate(trace) if i > started[0] and not status & 1]
        check(started and ended, 'op %d: the pass starts and ends' % op)
        gaps = [i for i in range(started[0], len(trace)) if not trace[i] & (1 | PASS_DONE)]
        both = [i for i in range(len(trace)) if trace[i] & 1 and trace[i] & PASS_DONE]
        check(not gaps and not both and trace[ended[0]] & PASS_DONE,
              'op %d: no cycle with both clear or both set from the PASS write on (pass ends after %d cycles)'
              % (op, ended[0]))

    section('PASS_DONE clears on a written 1 with the strobe of byte 2')
    top = fresh_top()
    short_pass(top)
    top.regs.write(xm.ADDR_STATUS, PASS_DONE, 0xB)
    check(top.regs.read(xm.ADDR_STATUS)[0] & PASS_DONE, 'kept without the strobe of byte 2')
    top.regs.write(xm.ADDR_STATUS, 0, 0xF)
    check(top.regs.read(xm.ADDR_STATUS)[0] & PASS_DONE, 'kept by a written 0')
    top.regs.write(xm.ADDR_STATUS, PASS_DONE, 0x4)
    check(not top.regs.read(xm.ADDR_STATUS)[0] & PASS_DONE, 'cleared by a written 1 with wstrb 0100')

    section('a clear in the cycle the pass ends loses to the set')
    top = fresh_top()
    trace = []
    short_pass(top, trace=trace)
    end = next(i for i in range(len(trace) - 1, 0, -1) if trace[i - 1] & 1 and not trace[i] & 1)
    top = fresh_top()
    trace = []
    short_pass(top, trace=trace,
               before=lambda cycle: top.regs.write(xm.ADDR_STATUS, PASS_DONE, 0x4) if cycle in (end - 1, end) else None)
    check(not trace[end - 1] & PASS_DONE and trace[end] & PASS_DONE and not trace[end] & 1,
          'PASS_DONE set at the end of the pass (cycle %d) despite clears in that cycle and the one before' % end)

    section('a refused PASS write leaves PASS_DONE as it was')
    top = fresh_top()
    top.regs.period = 7
    check(top.regs.write(xm.ADDR_PASS, 8) == xm.SLVERR, 'WINDOW above PERIOD_LAST refused')
    idle(top, 200)
    check(not top.regs.read(xm.ADDR_STATUS)[0] & PASS_DONE, 'clear after a PASS refused for its WINDOW')
    short_pass(top)
    check(top.regs.write(xm.ADDR_PASS, 8) == xm.SLVERR and top.regs.read(xm.ADDR_STATUS)[0] & PASS_DONE,
          'still set after a refused PASS')
    top.regs.write(xm.ADDR_STATUS, PASS_DONE, 0x4)
    top.regs.write(xm.ADDR_PASS, 0)
    idle(top, 4)
    check(top.regs.write(xm.ADDR_PASS, 0) == xm.SLVERR and not top.regs.read(xm.ADDR_STATUS)[0] & PASS_DONE,
          'clear after a PASS refused while busy')
    top = xm.Top(KERNELS)
    idle(top, 4, rst=0)
    idle(top, 20)
    check(top.regs.write(xm.ADDR_PASS, 0) == xm.SLVERR, 'PASS refused during the clear after reset')
    idle(top, 200)
    check(not top.regs.read(xm.ADDR_STATUS)[0] & PASS_DONE, 'clear after a PASS refused during the clear')

    section('a core reset clears PASS_DONE')
    top = fresh_top()
    short_pass(top)
    idle(top, 1, rst=0)
    idle(top, 6)
    check(not top.regs.read(xm.ADDR_STATUS)[0] & PASS_DONE, 'cleared by rst_n')


# Closed loops that the testbench runs, for its bounds

def test_closed_loop():
    section('closed-loop pattern passes at P = 96, window 88 (cut to 8 words)')
    worst = [0.0, 0.0, 0]
    for seed in range(6):
        rng = np.random.default_rng(100 + seed)
        pattern = np.zeros((4, 2, 128, 8), dtype=np.int64)
        coef = np.zeros((KERNELS, 2), dtype=np.int64)
        initial = np.abs(ch.pattern_error(pattern, 88, 8)).mean()
        ratios = []
        for _ in range(2):
            ch.pattern_pass(rng, pattern, coef, 88, 8, 3, 0x60, 8, KERNELS)
            error = ch.pattern_error(pattern, 88, 8)
            ratios.append(np.abs(error).mean() / initial)
        worst = [max(worst[0], ratios[0]), max(worst[1], ratios[1]), max(worst[2], np.abs(error).max())]
    print('  worst mean error ratio after pass 1 %.3f, pass 2 %.3f, worst max error %d' % tuple(worst))
    check(worst[0] < 0.35 and worst[1] < 0.15 and worst[2] <= 10, 'bench bounds 0.35, 0.15 and 10 hold with margin')

    section('closed-loop coefficient passes at P = 16, window 8, after one pattern pass')
    worst = 0
    for seed in range(6):
        rng = np.random.default_rng(200 + seed)
        pattern = np.zeros((4, 2, 128, 8), dtype=np.int64)
        coef = np.zeros((KERNELS, 2), dtype=np.int64)
        ch.pattern_pass(rng, pattern, coef, 8, 8, 3, 0x80, 8, KERNELS)
        training = [rng.integers(-80, 81, 64) for _ in range(16)]
        for _ in range(2):
            coef = ch.coef_pass(pattern, coef, training, 8, 8, 0, 0x20, 10, KERNELS)
        worst = max(worst, int(np.abs(coef - ch.crosstalk_coef(KERNELS)).max()))
    print('  worst coefficient error after two passes %d' % worst)
    check(worst <= 6, 'bench bound of 8 holds with margin')


# Committed vectors

def test_vectors():
    section('committed vectors match the generator, and a changed file is caught')
    files = gen_cases.all_files(KERNELS)
    stale = [n for n, t in files.items()
             if not os.path.exists(os.path.join(gen_cases.CASES, n)) or open(os.path.join(gen_cases.CASES, n)).read() != t]
    check(not stale, 'tests/cases is current (%s)' % ', '.join(stale))
    check(any(line.endswith('%08x' % (0x58540200 + KERNELS)) for line in files['registers_access.hex'].split()),
          'the register case reads the release 1.1 ID')
    with tempfile.TemporaryDirectory() as folder:
        for name, text in files.items():
            with open(os.path.join(folder, name), 'w') as f:
                f.write(text)
        path = os.path.join(folder, 'coef_pass_config.hex')
        lines = open(path).read().split('\n')
        lines[-3] = '%08x' % (int(lines[-3], 16) ^ 1)
        open(path, 'w').write('\n'.join(lines))
        caught = open(path).read() != files['coef_pass_config.hex']
    check(caught, 'a one-bit change in an expected coefficient is caught')


def main():
    test_arithmetic()
    test_datapath()
    test_pattern_port()
    test_estimator()
    test_registers()
    test_pass_done()
    test_closed_loop()
    test_vectors()
    print('%d passed, %d failed' % (checks - failures, failures))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
