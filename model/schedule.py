import numpy as np

COLUMNS = 135
ITERATIONS = 8


def lane_timing(lanes):
    if lanes == 64:
        return 2, 11
    if lanes == 32:
        return 4, 15
    raise ValueError(f"no schedule for {lanes} lanes")


class Schedule:
    def __init__(self, layers, lanes, iterations=ITERATIONS):
        self.layers = [list(layer) for layer in layers]
        self.lanes = lanes
        self.cpc, self.lat = lane_timing(lanes)
        self.iterations = iterations
        self.reads = []
        self.writes = []
        self.stalls = []
        self.starts = []
        self.last_writes = []
        self._run()

    def _run(self):
        cpc, lat = self.cpc, self.lat
        write_of = np.full(COLUMNS, -1, dtype=np.int64)
        next_read = 0
        last_write = None

        for iteration in range(self.iterations):
            stall = 0
            first_read = None
            for layer, columns in enumerate(self.layers):
                read_cycles = []
                for k, column in enumerate(columns):
                    # pending column: wait for the cycle after its write
                    cycle = max(next_read, write_of[column] + 1)
                    stall += cycle - next_read
                    read_cycles.append(cycle)
                    self.reads.append((cycle, iteration, layer, k, column))
                    next_read = cycle + cpc
                if first_read is None:
                    first_read = read_cycles[0]

                first = read_cycles[-1] + lat
                if last_write is not None:
                    first = max(first, last_write + cpc)
                for k, column in enumerate(columns):
                    cycle = first + k * cpc
                    write_of[column] = cycle
                    self.writes.append((cycle, iteration, layer, k, column))
                last_write = first + (len(columns) - 1) * cpc

            self.stalls.append(stall)
            self.starts.append(first_read)
            self.last_writes.append(last_write)

        self.spans = [int(w - s) for s, w in zip(self.starts, self.last_writes)]
        self.iter_span = int(max(self.spans))
        self._check()

    def _check(self):
        read_cycles = {r[0] for r in self.reads}
        write_cycles = {w[0] for w in self.writes}
        if read_cycles & write_cycles:
            raise AssertionError("read and write of the posterior store in one cycle")

        # no read of a column between its previous read and that read's write
        pending = {}
        events = sorted([(w[0], 0, w[4]) for w in self.writes] + [(r[0], 1, r[4]) for r in self.reads])
        for cycle, kind, column in events:
            if kind == 1:
                if column in pending:
                    raise AssertionError(f"read of pending column {column} at cycle {cycle}")
                pending[column] = cycle
            else:
                pending.pop(column)

    def fifo_peak(self):
        events = sorted([(r[0], 1) for r in self.reads] + [(w[0], -1) for w in self.writes])
        level = 0
        peak = 0
        index = 0
        # a read and a write never share a cycle, so the order inside a cycle is moot
        while index < len(events):
            level += events[index][1]
            peak = max(peak, level)
            index += 1
        return peak

    def summary(self):
        return {
            "lanes": self.lanes,
            "stalls": self.stalls,
            "spans": self.spans,
            "iter_span": self.iter_span,
            "starts": self.starts,
            "last_writes": self.last_writes,
            "fifo_peak": self.fifo_peak(),
        }


def iteration_cycles(layers, lanes):
    schedule = Schedule(layers, lanes)
    return schedule.starts, schedule.last_writes, schedule.iter_span
