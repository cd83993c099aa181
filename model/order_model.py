from collections import deque

HIT = "HIT"
MISS = "MISS"


def delivered_order(accepted, outcomes, latency=8, window=16, install_delay=4):
    """Texels delivered on one port, in delivery order.

    accepted lists the port's requests in acceptance order. outcomes[n] lists the
    slice outcome of each attempt of request n, and every attempt past the end of
    that list hits. Attempts that the east drops still use up an outcome.
    """
    attempts = [0] * len(accepted)
    in_flight = deque()
    delivered = []
    issue = 0
    expected = 0
    stopped_until = 0
    cycle = 0

    while expected < len(accepted):
        # EAST
        while in_flight and in_flight[0][0] == cycle:
            _, seq, outcome = in_flight.popleft()
            if seq != expected:
                continue
            if outcome == HIT:
                delivered.append(accepted[seq])
                expected += 1
            else:
                issue = expected
                stopped_until = cycle + install_delay

        # WEST
        if cycle >= stopped_until and issue < len(accepted) and issue - expected < window:
            history = outcomes[issue]
            outcome = history[attempts[issue]] if attempts[issue] < len(history) else HIT
            attempts[issue] += 1
            in_flight.append((cycle + latency, issue, outcome))
            issue += 1
        cycle += 1

    return delivered
