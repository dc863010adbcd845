"""Ready-low cycles that one channel's returns can cause in the fetch unit's shared skid pool.

A cycle model of one channel (the burster) of the fetch unit against a packet buffer that returns each of its beats as
soon as ``fetch_rsp_ready`` allows, while the other channel's beats are held back. The burster's FIFO allowance is 64
words: words in flight, in the pool and in the FIFO together. Its tx side reads one word every 2.56 ns (2.048 core
cycles), each freed 16 words let a 128-byte request (8 beats) leave, the pool holds ``depth`` beats, and the width
converter takes one beat every two cycles. Ready is registered: it is high in a cycle when the pool had a free entry
after the previous edge, counting that edge's beat. The result is the largest number of ready-low cycles within any
stretch of 64 counted cycles (cycles with ready high), which is what the other channel's read latency can gain in
real time.

The model leaves out header words, the other channel's older beats in the pool and the request register's turns;
the fetch note says what follows from it.
"""

import argparse

FIFO_WORDS = 64
REQUEST_WORDS = 16
REQUEST_BEATS = 8
COUNTED_WINDOW = 64
TX_CYCLES_PER_WORD = 2.56 / 1.25


def ready_low_cycles(depth, cycles=20000):
    pool = 0
    half = 0
    outstanding = 0
    allocated = 0
    read = 0
    written = 0
    credit = 0.0
    ready = True
    low = []
    for _ in range(cycles):
        credit += 1.0 / TX_CYCLES_PER_WORD
        if credit >= 1.0:
            if written > read:
                read += 1
                credit -= 1.0
            else:
                credit = 1.0
        if allocated - read + REQUEST_WORDS <= FIFO_WORDS:
            allocated += REQUEST_WORDS
            outstanding += REQUEST_BEATS
        beat = ready and outstanding > 0
        if beat:
            outstanding -= 1
        pop = 0
        if pool > 0:
            written += 1
            half ^= 1
            pop = 1 if half == 0 else 0
        low.append(0 if ready else 1)
        pool = pool + (1 if beat else 0) - pop
        ready = pool < depth
    worst = 0
    start = 0
    in_window = 0
    for end, value in enumerate(low):
        in_window += value
        while (end - start + 1) - in_window > COUNTED_WINDOW:
            in_window -= low[start]
            start += 1
        worst = max(worst, in_window)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("depths", nargs="*", type=int, default=[5, 12, 14, 16, 20])
    for depth in parser.parse_args().depths:
        print("pool of %2d beats: at most %2d ready-low cycles in 64 counted cycles" % (depth, ready_low_cycles(depth)))


if __name__ == "__main__":
    main()
