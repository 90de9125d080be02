# ---------------------------------------------------------------------------
# kfp_schedule.py : cycle model of the tile array sequencer
# ---------------------------------------------------------------------------

import argparse
import sys

import kfp_arith as arith

STATES = 8
WAVES = 27
TIME_WAVES = 15
FIFO_DEPTH = 4

# ---------------------------------------------------------------------------
# Operand addresses of the working factor
# ---------------------------------------------------------------------------

DIAG = 0
OFF = 8
XSTATE = 36
YOBS = 44
ROW = 52
PIVOT = 84
ERROR = 88
ZERO = 92
QNOISE = 93
SIGMA = 94
NONE = 127

OP_ROT = arith.OP_ROT
OP_SCALE = arith.OP_SCALE
OP_GAIN1 = arith.OP_GAIN1
OP_GAIN2 = arith.OP_GAIN2


def offdiag(row, col):
    return OFF + row * (row - 1) // 2 + col


def factor(row, col):
    return DIAG + row if row == col else offdiag(row, col)


# ---------------------------------------------------------------------------
# Waves and pairs
# ---------------------------------------------------------------------------

def is_time(wave):
    return wave < TIME_WAVES


def group(wave):
    return 1 if wave >= 19 else 0


def pair_range(wave):
    """First and last item of a wave: noise column k or observation b."""
    if is_time(wave):
        return max(0, wave - 7), wave // 2
    g = group(wave)
    distance = wave - 15 - 4 * g
    return max(4 * g, distance), 4 * g + 3


def pair(wave, item):
    """Column, in-flight register, first rotated row and hand-over row."""
    if is_time(wave):
        column = wave - item
        first = column + 1
        handover = column + 1
    else:
        column = item - (wave - 15 - 4 * group(wave))
        first = column
        handover = item + 1
    if handover > 7:
        handover = None
    return column, item % 4, first, handover


def gain_item(wave):
    """Observation whose gain ops follow this wave, or None."""
    if 15 <= wave <= 18:
        return wave - 15
    if 23 <= wave <= 26:
        return wave - 19
    return None


def row_entry(reg, row):
    return ROW + 8 * reg + row


def rot_op(wave, item, row, is_handover):
    column, reg, _, _ = pair(wave, item)
    ctx = ((wave & 1) << 2) | reg
    tag = (row << 3) | ctx
    if is_time(wave):
        src_p = offdiag(row, column)
        src_q = ZERO if column == item else row_entry(reg, row)
        dst = (src_p, row_entry(reg, row))
    else:
        fresh = row == column or column == item
        src_p = ZERO if fresh else row_entry(reg, row)
        src_q = factor(row, column)
        dst = (row_entry(reg, row), factor(row, column))
    return dict(kind=OP_ROT, src=(src_p, src_q, NONE), dst=dst, ctx=ctx,
                wave=wave, handover=is_handover, tag=tag)


def scale_pair(index):
    """Diagonal first, then every x entry as a q operand."""
    if index < 4:
        return DIAG + 2 * index, DIAG + 2 * index + 1
    if index < 12:
        return OFF + index - 4, XSTATE + index - 4
    return OFF + 2 * (index - 8), OFF + 2 * (index - 8) + 1


def scale_op(index):
    pair_p, pair_q = scale_pair(index)
    return dict(kind=OP_SCALE, src=(pair_p, pair_q, NONE), dst=(pair_p, pair_q),
                ctx=None, handover=False, tag=(1 << 6) | index)


def gain_op(item, index):
    reg = item % 4
    if index == 0:
        return dict(kind=OP_GAIN1, src=(YOBS + item, XSTATE + item, NONE),
                    dst=(ERROR + reg, NONE), ctx=None, handover=False,
                    tag=(2 << 6) | reg)
    row = index - 1
    return dict(kind=OP_GAIN2, src=(row_entry(reg, row), XSTATE + row, ERROR + reg),
                dst=(NONE, XSTATE + row), ctx=None, handover=False,
                tag=(3 << 6) | row)


def boundary_op(wave, item):
    column, reg, _, handover = pair(wave, item)
    ctx = ((wave & 1) << 2) | reg
    if is_time(wave):
        src_a = DIAG + column
        src_b = QNOISE if column == item else row_entry(reg, column)
    else:
        src_a = SIGMA if column == item else PIVOT + reg
        src_b = factor(item, column)
    return dict(src=(src_a, src_b), ctx=ctx, wave=wave,
                handover=handover is not None)


# ---------------------------------------------------------------------------
# Rotator op generator, one step a cycle
# ---------------------------------------------------------------------------

class Generator:
    """Walks the rotator stream; a step yields at most one op."""

    def __init__(self):
        self.state = "scale"
        self.wave = 0
        self.item = 0
        self.index = 0

    def _start_row(self, wave, item):
        _, _, first, handover = pair(wave, item)
        return first + 1 if first == handover else first

    def _end_wave(self):
        if self.state != "gain" and gain_item(self.wave) is not None:
            self.state = "gain"
            self.index = 0
        elif self.wave == WAVES - 1:
            self.state = "done"
        else:
            self.wave += 1
            self.state = "hand"
            self.item = pair_range(self.wave)[0]

    def step(self):
        op = None
        wave, item = self.wave, self.item
        last = pair_range(wave)[1] if self.state != "scale" else 0
        if self.state == "scale":
            op = scale_op(self.index)
            self.index += 1
            if self.index == 22:
                self.state = "hand"
                self.wave = 0
                self.item = pair_range(0)[0]
        elif self.state == "hand":
            handover = pair(wave, item)[3]
            if handover is not None:
                op = rot_op(wave, item, handover, True)
            if item < last:
                self.item += 1
            else:
                self.state = "rows"
                self.item = pair_range(wave)[0]
                self.index = self._start_row(wave, self.item)
        elif self.state == "rows":
            row = self.index
            handover = pair(wave, item)[3]
            if row < STATES:
                op = rot_op(wave, item, row, False)
            following = row + 1
            if following == handover:
                following += 1
            if following < STATES:
                self.index = following
            elif item < last:
                self.item += 1
                self.index = self._start_row(wave, self.item)
            else:
                self._end_wave()
        elif self.state == "gain":
            op = gain_op(gain_item(wave), self.index)
            self.index += 1
            if self.index == 9:
                self._end_wave()
        return op

    @property
    def done(self):
        return self.state == "done"


# ---------------------------------------------------------------------------
# Sequencer, cycle by cycle
# ---------------------------------------------------------------------------

def simulate(fold, bp_latency=None, rp_latency=None, trace=None):
    """Cycles from run_start (cycle 0) to the run_done pulse."""
    if bp_latency is None:
        bp_latency = arith.BP_LATENCY
    if rp_latency is None:
        rp_latency = arith.rp_latency(fold)
    generator = Generator()
    fifo = []
    pending = set()
    # Each coefficient register remembers the wave of its boundary result, so
    # a rotation never takes the coefficients of the wave two before its own.
    ctx_wave = [None] * 8
    fold_count = 0
    rot_line = [None] * (rp_latency + 1)
    bp_line = [None] * (bp_latency + 1)
    bp_wait = 0
    bp_wave, bp_item, bp_first, bp_done = 0, 0, True, False
    scale_gate = False
    rot_issues = 0
    cycle = 0
    while True:
        cycle += 1
        if cycle > 100000:
            raise RuntimeError("sequencer model did not finish")

        if (generator.done and not fifo and bp_done
                and all(e is None for e in rot_line)
                and all(e is None for e in bp_line)):
            return cycle + 1

        # rotator issue
        rot_issue = None
        if fifo and fold_count == 0:
            op = fifo[0]
            ready = op["kind"] != OP_ROT or ctx_wave[op["ctx"]] == op["wave"]
            if ready and not any(s in pending for s in op["src"]):
                rot_issue = op

        # boundary issue
        bp_issue = None
        if not bp_done and scale_gate and (not bp_first or bp_wait == 0):
            op = boundary_op(bp_wave, bp_item)
            if not any(s in pending for s in op["src"]):
                bp_issue = op

        # generator step
        gen_op = None
        if not generator.done and len(fifo) < FIFO_DEPTH:
            gen_op = generator.step()

        # end of cycle: retire the delay lines
        retired = rot_line[-1]
        if retired is not None:
            for d in retired["dst"]:
                pending.discard(d)
            if retired["handover"]:
                bp_wait -= 1
        rot_line = [None] + rot_line[:-1]
        done_bp = bp_line[-1]
        if done_bp is not None:
            ctx_wave[done_bp["ctx"]] = done_bp["wave"]
            bp_wait -= 1
        bp_line = [None] + bp_line[:-1]

        if rot_issue is not None:
            fifo.pop(0)
            for d in rot_issue["dst"]:
                if d != NONE:
                    pending.add(d)
            rot_line[0] = rot_issue
            fold_count = fold - 1
            rot_issues += 1
            if rot_issue["kind"] == OP_SCALE and (rot_issue["tag"] & 0x1F) == 3:
                scale_gate = True
            if trace is not None:
                trace.append((cycle, "rot", rot_issue["tag"]))
        elif fold_count > 0:
            fold_count -= 1

        if bp_issue is not None:
            bp_line[0] = bp_issue
            bp_wait += 1 + (1 if bp_issue["handover"] else 0)
            if trace is not None:
                trace.append((cycle, "bp", bp_wave, bp_item))
            last = pair_range(bp_wave)[1]
            if bp_item < last:
                bp_item += 1
                bp_first = False
            elif bp_wave == WAVES - 1:
                bp_done = True
            else:
                bp_wave += 1
                bp_item = pair_range(bp_wave)[0]
                bp_first = True

        if gen_op is not None:
            fifo.append(gen_op)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def counts():
    boundary = sum(pair_range(w)[1] - pair_range(w)[0] + 1 for w in range(WAVES))
    generator = Generator()
    ops = 0
    while not generator.done:
        if generator.step() is not None:
            ops += 1
    return boundary, ops


def schedule_table(fold, bp_latency=None, rp_latency=None):
    """Rotation work, dependency chain and exact array cycles at one fold."""
    if bp_latency is None:
        bp_latency = arith.BP_LATENCY
    if rp_latency is None:
        rp_latency = arith.rp_latency(fold)
    _, ops = counts()
    step = bp_latency + rp_latency + 4
    return dict(fold=fold, ops=ops, work=ops * fold, step=step,
                chain=WAVES * step,
                cycles=simulate(fold, bp_latency, rp_latency))


def print_table(file=sys.stdout):
    rows = [schedule_table(fold) for fold in (1, 2, 3)]
    print("FOLD  rotator ops  work  boundary step  chain  cycles", file=file)
    for row in rows:
        print("{fold:>4}  {ops:>11}  {work:>4}  {step:>13}  {chain:>5}  {cycles:>6}"
              .format(**row), file=file)


def main():
    parser = argparse.ArgumentParser(description="Array schedule at FOLD 1, 2 and 3.")
    parser.add_argument("--fold", type=int, help="print the exact cycle count at one fold")
    parser.add_argument("--bp-latency", type=int)
    parser.add_argument("--rp-latency", type=int)
    parser.add_argument("--trace", action="store_true",
                        help="with --fold, print every issue as the array bench does")
    args = parser.parse_args()
    if args.fold is None:
        print_table()
        return
    trace = [] if args.trace else None
    cycles = simulate(args.fold, args.bp_latency, args.rp_latency, trace)
    for event in trace or []:
        if event[1] == "rot":
            print("T {} rot {}".format(event[0], event[2]))
        else:
            print("T {} bp {} {}".format(event[0], event[2], event[3]))
    print(cycles)


if __name__ == "__main__":
    main()
