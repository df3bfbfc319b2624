from collections import namedtuple

COLUMNS = 480
BINS = 96


def sat(value, low, high):
    return max(low, min(high, value))


def bitlen(value):
    return value.bit_length()


def tag(frame):
    return frame % 4


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Config:
    def __init__(self, near=0x200, step=0x80, p1=8, p2=0x40, p2_edge=0x40,
                 process_noise=0x40, gate=0x90, weight=0x40, edge_step=0x200,
                 span_cap=6):
        self.near = near
        self.step = step
        self.p1 = p1
        self.p2 = p2
        self.p2_edge = p2_edge
        self.process_noise = process_noise
        self.gate = gate
        self.weight = weight
        self.edge_step = edge_step
        self.span_cap = span_cap
        for value, bits in self.fields():
            assert 0 <= value < 1 << bits

    def fields(self):
        return [(self.near, 16), (self.step, 16), (self.p1, 8), (self.p2, 8),
                (self.p2_edge, 8), (self.process_noise, 16), (self.gate, 8),
                (self.weight, 8), (self.edge_step, 16), (self.span_cap, 9)]

    def registers(self):
        return [
            (0x014, self.near),
            (0x018, self.step),
            (0x01C, self.p1 | self.p2 << 8 | self.p2_edge << 16),
            (0x020, self.process_noise),
            (0x024, self.gate),
            (0x028, self.weight),
            (0x02C, self.edge_step),
            (0x030, self.span_cap),
        ]


# stream words

Measurement = namedtuple("Measurement", "depth variance column present")


def measurement_word(depth, variance, column, present, reserved=0):
    return depth | variance << 16 | column << 32 | present << 41 | reserved << 42


def parse_measurement(word):
    return Measurement(word & 0xFFFF, word >> 16 & 0xFFFF, word >> 32 & 0x1FF,
                       word >> 41 & 1)


def boundary_word(depth, smoothed, column, tracked, measured):
    first = int(column == 0)
    last = int(column == COLUMNS - 1)
    return (depth | smoothed << 16 | column << 32 | tracked << 41
            | measured << 42 | first << 43 | last << 44)


# tracked state

Entry = namedtuple("Entry", "depth variance tag valid")
CLEARED = Entry(0, 0, 0, 0)


def entry_word(entry):
    return entry.depth | entry.variance << 16 | entry.tag << 32 | entry.valid << 34


def is_prior(entry, frame):
    return entry.valid == 1 and entry.tag == tag(frame)


# cost aggregation

def centre(config, b):
    return config.near + b * config.step


def data_costs(config, depth, weight):
    return [min(255, (min(65535, abs(depth - centre(config, b))) * weight) >> 8)
            for b in range(BINS)]


def aggregate_column(previous, previous_minimum, data, jump, p1):
    costs = []
    pointers = []
    for b in range(BINS):
        best = previous[b]
        pointer = 0
        if b > 0 and previous[b - 1] + p1 < best:
            best = previous[b - 1] + p1
            pointer = 1
        if b < BINS - 1 and previous[b + 1] + p1 < best:
            best = previous[b + 1] + p1
            pointer = 2
        if previous_minimum + jump < best:
            best = previous_minimum + jump
            pointer = 3
        costs.append(min(1023, data[b] + best - previous_minimum))
        pointers.append(pointer)
    minimum = min(costs)
    return costs, pointers, minimum, costs.index(minimum)


class FrameRecord:
    def __init__(self, frame):
        self.frame = frame
        self.sources = 0
        self.moved = []
        self.left_out = 0
        self.right_out = 0
        self.range_out = 0
        self.spans_filled = 0
        self.spans_capped = 0
        self.spans_edge = 0
        self.spans_reversed = []
        self.order_errors = []
        self.gated = []
        self.edges = []
        self.tracked = 0
        self.measured = 0
        self.posterior = [None] * COLUMNS
        self.best = [0] * COLUMNS
        self.minimum = [0] * COLUMNS
        self.smoothed = [0] * COLUMNS


class Tracker:
    def __init__(self, config, bearing):
        assert len(bearing) == COLUMNS
        self.config = config
        self.tan = [signed(word, 32) >> 16 for word in bearing]
        assert all(self.tan[c] < self.tan[c + 1] for c in range(COLUMNS - 1))
        self.enable()

    def enable(self):
        self.banks = [[CLEARED] * COLUMNS, [CLEARED] * COLUMNS]
        self.frame = 0
        self.record = FrameRecord(0)

    # A frame takes the configuration with its ego-motion set and keeps it
    # until its last boundary word.
    def process_frame(self, ego, words, config=None):
        assert len(words) == COLUMNS
        if config is not None:
            self.config = config
        n = self.frame
        self.record = FrameRecord(n)
        bank = self.banks[n % 2]

        if n > 0:
            self.warp(n, ego)
        priors = [entry_word(e) if is_prior(e, n) else 0 for e in bank]

        posterior = self.kalman(n, words)
        pointers, best = self.aggregate(posterior)
        smoothed = self.backtrack(pointers, best)
        bound = self.output(posterior, best, smoothed)

        self.frame += 1
        return bound, priors

    # warp

    def reproject(self, depth, source, ego):
        cos, sin, forward, lateral = ego
        half = 1 << 13
        y = (depth * self.tan[source] + half) >> 14
        x1 = depth - forward
        y1 = y - lateral
        new_depth = (cos * x1 + sin * y1 + half) >> 14
        new_lateral = (cos * y1 - sin * x1 + half) >> 14
        return new_depth, new_lateral

    def target(self, depth, lateral):
        if not 0 < depth < 65536:
            self.record.range_out += 1
            return None
        position = 2 * (lateral << 14)
        tan = self.tan
        if position < depth * (3 * tan[0] - tan[1]):
            self.record.left_out += 1
            return None
        if position > depth * (3 * tan[COLUMNS - 1] - tan[COLUMNS - 2]):
            self.record.right_out += 1
            return None

        # largest t >= 1 whose left midpoint is at or below the position
        low = 0
        high = COLUMNS - 1
        while low < high:
            middle = (low + high + 1) // 2
            if depth * (tan[middle - 1] + tan[middle]) <= position:
                low = middle
            else:
                high = middle - 1
        return low

    def warp(self, n, ego):
        source_bank = self.banks[(n - 1) % 2]
        target_bank = self.banks[n % 2]

        moved = [None] * COLUMNS
        for s, entry in enumerate(source_bank):
            if not is_prior(entry, n - 1):
                continue
            self.record.sources += 1
            depth, lateral = self.reproject(entry.depth, s, ego)
            t = self.target(depth, lateral)
            if t is not None:
                moved[s] = (t, depth, entry.variance)
        self.record.moved = moved

        for t, candidate in enumerate(self.resample(moved)):
            if candidate is not None:
                target_bank[t] = Entry(candidate[0], candidate[1], tag(n), 1)

    def resample(self, moved):
        config = self.config
        record = self.record
        candidates = [None] * COLUMNS

        def offer(t, depth, variance):
            if candidates[t] is None or (depth, variance) < candidates[t]:
                candidates[t] = (depth, variance)

        for source in moved:
            if source is not None:
                offer(*source)

        # spans
        for s in range(1, COLUMNS):
            if moved[s - 1] is None or moved[s] is None:
                continue
            t0, z0, v0 = moved[s - 1]
            t1, z1, v1 = moved[s]
            if t1 < t0:
                record.spans_reversed.append((s, t0, t1, z0, z1))
                continue
            if t1 - t0 <= 1:
                continue
            if t1 - t0 > config.span_cap:
                record.spans_capped += 1
                continue
            if abs(z1 - z0) > config.edge_step:
                record.spans_edge += 1
                continue
            record.spans_filled += 1
            for t in range(t0 + 1, t1):
                if t - t0 <= t1 - t:
                    offer(t, z0, v0)
                else:
                    offer(t, z1, v1)
        return candidates

    # kalman update

    def update(self, prior, has_prior, measurement):
        config = self.config
        zm, r, present = measurement
        if has_prior:
            pp = min(65535, prior.variance + config.process_noise)
            if present:
                s = pp + r
                d = zm - prior.depth
                gated = d * d > (config.gate * s) << 4
                if not gated:
                    k = 0 if s == 0 else min(65535, (pp << 16) // s)
                    z = sat(prior.depth + ((k * d) >> 16), 0, 65535)
                    p = pp - ((k * pp) >> 16)
                    return z, p, 1, 1, 0
                return prior.depth, pp, 1, 0, 1
            return prior.depth, pp, 1, 0, 0
        if present:
            return zm, r, 1, 1, 0
        return 0, 0, 0, 0, 0

    def kalman(self, n, words):
        bank = self.banks[n % 2]
        record = self.record
        config = self.config
        posterior = []
        previous_prior = None
        for c, word in enumerate(words):
            measurement = parse_measurement(word)
            present = measurement.present
            if measurement.column != c:
                record.order_errors.append(c)
                present = 0

            prior = bank[c]
            has_prior = is_prior(prior, n)
            z, p, tracked, measured, gated = self.update(
                prior, has_prior, (measurement.depth, measurement.variance, present))
            bank[c] = Entry(z, p, tag(n), tracked)

            edge = int(c > 0 and has_prior and previous_prior is not None
                       and abs(prior.depth - previous_prior) > config.edge_step)
            previous_prior = prior.depth if has_prior else None
            weight = config.weight >> min(7, bitlen(p >> 8)) if tracked else 0

            if gated:
                record.gated.append(c)
            if edge:
                record.edges.append(c)
            record.tracked += tracked
            record.measured += measured
            record.posterior[c] = (z, p, tracked, measured)
            posterior.append((z, weight, edge, tracked, measured))
        return posterior

    # cost aggregation

    def aggregate(self, posterior):
        config = self.config
        previous = [0] * BINS
        minimum = 0
        pointers = []
        best = []
        minima = []
        for z, weight, edge, tracked, measured in posterior:
            data = data_costs(config, z, weight)
            jump = config.p2_edge if edge else config.p2
            previous, column_pointers, minimum, column_best = aggregate_column(
                previous, minimum, data, jump, config.p1)
            pointers.append(column_pointers)
            best.append(column_best)
            minima.append(minimum)
        self.record.best = best
        self.record.minimum = minima
        return pointers, best

    # backtrack

    def backtrack(self, pointers, best):
        smoothed = [0] * COLUMNS
        b = best[COLUMNS - 1]
        smoothed[COLUMNS - 1] = b
        for c in range(COLUMNS - 1, 0, -1):
            q = pointers[c][b]
            if q == 1:
                b -= 1
            elif q == 2:
                b += 1
            elif q == 3:
                b = best[c - 1]
            smoothed[c - 1] = b
        self.record.smoothed = smoothed
        return smoothed

    # output

    def output(self, posterior, best, smoothed):
        words = []
        for c, (z, weight, edge, tracked, measured) in enumerate(posterior):
            b = smoothed[c]
            if tracked and b == best[c]:
                depth = z
            else:
                depth = min(65535, centre(self.config, b))
            words.append(boundary_word(depth, b, c, tracked, measured))
        return words
