"""The shared skid pool's ready-low bound, against the fetch note's read latency budget of 19 core cycles."""

from pool_bound import ready_low_cycles

BUDGET_CYCLES = 19
REQUEST_HOLD_CYCLES = 4   # fetch_req_ready allowance in the interface note


def test_fourteen_beats_leave_the_request_allowance():
    assert ready_low_cycles(14) + REQUEST_HOLD_CYCLES <= BUDGET_CYCLES


def test_two_five_beat_buffers_exceed_the_budget():
    # The two five-beat skid buffers of the unrepaired unit behave as a pool of five for one channel's burst.
    assert ready_low_cycles(5) > BUDGET_CYCLES
