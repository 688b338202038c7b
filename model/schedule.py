import numpy as np

COLUMNS = 135
ITERATIONS = 8
MAX_ROW_WEIGHT = 24


def lane_timing(lanes):
    if lanes == 64:
        return 2, 11
    if lanes == 32:
        return 4, 15
    raise ValueError(f"no schedule for {lanes} lanes")


def write_delay(lanes):
    cpc, lat = lane_timing(lanes)
    return cpc * (MAX_ROW_WEIGHT - 1) + lat


class Schedule:
    def __init__(self, layers, lanes, iterations=ITERATIONS, strict=True):
        self.layers = [list(layer) for layer in layers]
        self.lanes = lanes
        self.cpc, self.lat = lane_timing(lanes)
        self.dq = write_delay(lanes)
        self.iterations = iterations
        self.reads = []
        self.writes = []
        self.stalls = []
        self.starts = []
        self.last_writes = []
        self.layer_stalls = []
        self._run()
        self._check()
        if strict and self.long_layers():
            iteration, layer, slots, allowed = self.long_layers()[0]
            raise AssertionError(f"layer {layer} of iteration {iteration + 1} stalls {slots} read slots "
                                 f"after its first read, {allowed} allowed, at {lanes} lanes")

    def _run(self):
        cpc, dq = self.cpc, self.dq
        write_of = np.full(COLUMNS, -1, dtype=np.int64)
        slot = 0

        for iteration in range(self.iterations):
            stall = 0
            first_read = None
            for layer, columns in enumerate(self.layers):
                inside = 0
                for k, column in enumerate(columns):
                    # a pending column waits for the first read slot after its write
                    wanted = max(slot, int(write_of[column]) // cpc + 1)
                    stall += (wanted - slot) * cpc
                    if k > 0:
                        inside += wanted - slot
                    slot = wanted
                    cycle = slot * cpc
                    write_of[column] = cycle + dq
                    self.reads.append((cycle, iteration, layer, k, column))
                    self.writes.append((cycle + dq, iteration, layer, k, column))
                    if first_read is None:
                        first_read = cycle
                    slot += 1
                self.layer_stalls.append((iteration, layer, inside, MAX_ROW_WEIGHT - len(columns)))

            self.stalls.append(stall)
            self.starts.append(first_read)
            self.last_writes.append(self.writes[-1][0])

        self.spans = [int(w - s) for s, w in zip(self.starts, self.last_writes)]
        self.iter_span = int(max(self.spans))

    def _check(self):
        read_cycles = {r[0] for r in self.reads}
        write_cycles = [w[0] for w in self.writes]
        if read_cycles & set(write_cycles):
            raise AssertionError("read and write of the posterior store in one cycle")
        if len(set(write_cycles)) != len(write_cycles):
            raise AssertionError("two writes of the posterior store in one cycle")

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

    def long_layers(self):
        return [entry for entry in self.layer_stalls if entry[2] > entry[3]]

    def largest_layer_stall(self):
        return max(entry[2] for entry in self.layer_stalls)

    def fifo_peak(self):
        # a read and a write never share a cycle, so the order inside a cycle is moot
        events = sorted([(r[0], 1) for r in self.reads] + [(w[0], -1) for w in self.writes])
        level = 0
        peak = 0
        for _, step in events:
            level += step
            peak = max(peak, level)
        return peak

    def summary(self):
        return {
            "lanes": self.lanes,
            "dq": self.dq,
            "stalls": self.stalls,
            "spans": self.spans,
            "iter_span": self.iter_span,
            "starts": self.starts,
            "last_writes": self.last_writes,
            "largest_layer_stall": self.largest_layer_stall(),
            "fifo_peak": self.fifo_peak(),
        }


def iteration_cycles(layers, lanes):
    schedule = Schedule(layers, lanes)
    return schedule.starts, schedule.last_writes, schedule.iter_span
