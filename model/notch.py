"""Bit-accurate, cycle-level model of one notch section (nbic_notch).

The model keeps the section's registers under the RTL's names and advances
them once per core clock cycle, so that every output agrees bit for bit.
"""

from gen_trig_rom import table

LATENCY = 12
STEP_MAX = 256

IDLE, POWERS, LOOKUP, ARMED, FLIGHT = range(5)

TABLE = table()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round12(value):
    return saturate((value + 2) >> 2, 12)


def unpack(word):
    """Sample word {Q1, I1, Q0, I0} as two complex pairs of ints."""
    fields = [signed(word >> (12 * k), 12) for k in range(4)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def pack(pair0, pair1):
    word = 0
    for k, value in enumerate((pair0[0], pair0[1], pair1[0], pair1[1])):
        word |= (value & 0xFFF) << (12 * k)
    return word


class ComplexMultiplyAdd:
    """nbic_cmul: result = sat16(round((addend << shift) +/- coef * data))."""

    def __init__(self, shift, subtract):
        self.shift = shift
        self.subtract = subtract
        self.reset()

    def reset(self):
        self.product = (0, 0)
        self.addend = (0, 0)
        self.result = (0, 0)

    def next_state(self, coef, data, addend):
        product = (coef[0] * data[0] - coef[1] * data[1], coef[0] * data[1] + coef[1] * data[0])
        half = 1 << (self.shift - 1)
        sign = -1 if self.subtract else 1
        result = tuple(
            saturate(((self.addend[k] << self.shift) + sign * self.product[k] + half) >> self.shift, 16)
            for k in range(2)
        )
        return product, addend, result

    def commit(self, state):
        self.product, self.addend, self.result = state


class NotchSection:
    """One section; step() takes one cycle's inputs and returns its outputs."""

    def __init__(self):
        self._updates = {}
        self.take = False
        self.track_load = False
        self.abort = False
        self.zero = [ComplexMultiplyAdd(12, True) for _ in range(2)]
        self.first = [ComplexMultiplyAdd(14, False) for _ in range(2)]
        self.second = [ComplexMultiplyAdd(14, False) for _ in range(2)]
        self.third = [ComplexMultiplyAdd(14, False) for _ in range(2)]
        self.pole = [ComplexMultiplyAdd(14, False) for _ in range(2)]
        self.reset_datapath()
        self.reset_control()
        # Registers without a reset
        self.square_high = 0
        self.square_low = 0
        self.address_index = 0
        self.table_angle = 0
        self.remainder = 0
        self.table_index = 0
        self.table_sine = 0
        self.table_cosine = 0
        self.slope = 0
        self.unit_index = 0
        self.unit = (0, 0)
        self.radius = 0
        self.product_index = 0
        self.scale_product = (0, 0)
        self.scale_index = 0
        self.a_value = (0, 0)
        self.pair_products = (0, 0, 0, 0)
        self.p = (0, 0)
        self.c_held = (0, 0)
        self.error_products = (0, 0)
        self.error = 0
        self.step_value = 0

    def reset_datapath(self):
        self.x = [(0, 0), (0, 0)]
        self.previous = (0, 0)
        for unit in self.zero + self.first + self.second + self.third + self.pole:
            unit.reset()
        self.first_delayed = (0, 0)
        self.second_line = [[(0, 0)], [(0, 0)]]
        self.third_line = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
        self.hold = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
        self.dout = 0
        self.valid_line = [0] * LATENCY
        self.marker_line = [0] * LATENCY

    def reset_control(self):
        self.pair_new = 0
        # coefficient registers
        self.next_c = (0, 0)
        self.next_a = [(0, 0)] * 4
        self.stage = {"zero": (0, 0), "first": (0, 0), "second": (0, 0), "third": (0, 0), "pole": (0, 0)}
        # sequencer
        self.state = IDLE
        self.pending = 0
        self.request = (0, 0, 0)
        self.launch_freq = 0
        self.launch_enable = 0
        self.set_enabled = 0
        # radius powers
        self.phase = 0
        self.r = [0, 0, 0, 0]
        self.radius_done = 0
        # lookup
        self.issuing = 0
        self.issue_index = 0
        self.freq_held = 0
        self.enable_held = 0
        self.address_valid = 0
        self.table_valid = 0
        self.unit_valid = 0
        self.product_valid = 0
        self.scale_valid = 0
        # tracking
        self.round_open = 0
        self.stage_valid = [0, 0, 0, 0, 0]
        self.launch_pending = 0
        self.integrator = 0

    # Outputs from the registers alone
    def outputs(self):
        return {
            "dout": self.dout,
            "dout_valid": self.valid_line[-1],
            "busy": int(self.pending or self.state != IDLE),
            "freq_now": self.integrator >> 8,
            "switch_out": int(self.pair_new and self.marker_line[-1]),
        }

    def step(self, inputs):
        rst_n = inputs.get("rst_n", 1)
        load = inputs.get("load", 0)
        out = self.outputs()
        if not rst_n:
            self._reset_cycle()
            return out

        advance = bool(inputs.get("sample_en", 0))
        armed = self.state == ARMED
        busy = bool(out["busy"])
        switch_out = bool(out["switch_out"])

        # Sequencer
        start = self.pending and self.state != FLIGHT and not (armed and advance)
        request_enable, request_freq, request_radius = self.request
        start_radius = request_radius if request_enable else 0
        seed_launch = bool(self.state == POWERS and self.radius_done and not start)

        # Tracking control
        allowed = bool(self.set_enabled and inputs.get("track_enable", 0) and not busy and not load)
        take = bool(self.pair_new and out["dout_valid"] and allowed and not self.round_open)
        track_abort = bool(self.round_open and not allowed)
        lookup_done = bool(self.scale_valid and not (start or track_abort) and self.scale_index == 3)
        track_load = bool(lookup_done and self.round_open and allowed)
        track_launch = bool(self.launch_pending and allowed)
        freq_now = self.integrator >> 8

        # Lookup inputs
        launch = seed_launch or track_launch
        abort = start or track_abort
        freq = self.launch_freq if seed_launch else freq_now
        enable = self.launch_enable if seed_launch else 1

        self._lookup(launch, abort, freq, enable)
        self._radius(start, start_radius)
        self._coefficients(track_load, armed and advance, advance)
        self._track(inputs, take, allowed, switch_out, track_load)
        self._sequencer(inputs, load, start, advance, switch_out, lookup_done)

        # The datapath writes its registers at once, so it runs after every
        # free-clock block has read them
        if advance:
            self._datapath(inputs, armed)
        self.pair_new = int(advance)
        self._commit()
        self.take = take
        self.track_load = track_load
        self.abort = abort
        return out

    def _commit(self):
        for name, value in self._updates.items():
            setattr(self, name, value)
        self._updates = {}

    def _set(self, name, value):
        self._updates[name] = value

    def _reset_cycle(self):
        # The gated clock is open through reset, so the datapath resets too
        self.reset_datapath()
        self.reset_control()
        self._updates = {}
        self.square_high = 0
        self.square_low = 0
        self.take = False
        self.track_load = False
        self.abort = False

    def _lookup(self, launch, abort, freq, enable):
        issue_valid = launch or (self.issuing and not abort)
        index_now = 0 if launch else self.issue_index
        freq_current = freq if launch else self.freq_held
        angle = (freq_current << index_now) & 0xFFFF

        if launch:
            self._set("issuing", 1)
            self._set("issue_index", 1)
            self._set("freq_held", freq)
            self._set("enable_held", enable)
        elif abort:
            self._set("issuing", 0)
        elif self.issuing:
            self._set("issuing", int(self.issue_index != 3))
            self._set("issue_index", (self.issue_index + 1) & 3)

        self._set("address_valid", int(issue_valid))
        self._set("table_valid", int(self.address_valid and not abort))
        self._set("unit_valid", int(self.table_valid and not abort))
        self._set("product_valid", int(self.unit_valid and not abort))
        self._set("scale_valid", int(self.product_valid and not abort))

        # Table address, rounded to the nearest of 1024 angles
        if issue_valid:
            self._set("address_index", index_now)
            self._set("table_angle", ((angle >> 6) + ((angle >> 5) & 1)) & 0x3FF)
            self._set("remainder", signed(angle, 6))

        # Table and quadrant
        if self.address_valid:
            quadrant = self.table_angle >> 8
            sine, cosine = TABLE[self.table_angle & 0xFF]
            sine_now, cosine_now = [(sine, cosine), (cosine, -sine), (-sine, -cosine), (-cosine, sine)][quadrant]
            self._set("table_index", self.address_index)
            self._set("table_sine", sine_now)
            self._set("table_cosine", cosine_now)
            self._set("slope", (self.remainder * 1608 + 128) >> 8)

        # First-order correction, and the power of r for the scaling
        unit_re = self.table_cosine - ((self.slope * self.table_sine + 32768) >> 16)
        unit_im = self.table_sine + ((self.slope * self.table_cosine + 32768) >> 16)
        if self.table_valid:
            self._set("unit_index", self.table_index)
            self._set("unit", (unit_re, unit_im) if self.enable_held else (0, 0))
            self._set("radius", self.r[self.table_index])
        c_write = self.unit_valid and self.unit_index == 0 and not abort

        # Scaling by r, then rounding
        if self.unit_valid:
            self._set("product_index", self.unit_index)
            self._set("scale_product", (self.unit[0] * self.radius, self.unit[1] * self.radius))
        if self.product_valid:
            self._set("scale_index", self.product_index)
            self._set("a_value", tuple((product + 32768) >> 16 for product in self.scale_product))
        a_write = self.scale_valid and not abort

        self._lookup_writes = (c_write, self.unit, a_write, self.scale_index, self.a_value)

    def _radius(self, start, start_radius):
        operand = {1: self.r[0], 3: self.r[1]}.get(self.phase, self.r[2])
        self._set("square_high", operand * (operand >> 8))
        self._set("square_low", operand * (operand & 0xFF))
        rounded = (((self.square_high << 8) + self.square_low + 0x8000) >> 16) & 0xFFFF
        r = list(self.r)
        if start:
            self._set("phase", 1)
            r[0] = start_radius
            self._set("radius_done", 0)
        else:
            self._set("radius_done", int(self.phase == 6))
            if self.phase:
                self._set("phase", 0 if self.phase == 6 else self.phase + 1)
            if self.phase == 2:
                r[1] = rounded
            if self.phase == 4:
                r[2] = rounded
            if self.phase == 6:
                r[3] = rounded
        self._set("r", r)

    def _coefficients(self, load_all, load_zero, advance):
        c_write, c_value, a_write, a_index, a_value = self._lookup_writes
        if c_write:
            self._set("next_c", c_value)
        if a_write:
            next_a = list(self.next_a)
            next_a[a_index] = a_value
            self._set("next_a", next_a)
        stage = dict(self.stage)
        marker = self.marker_line
        if load_all or load_zero:
            stage["zero"] = self.next_c
        if load_all or (marker[1] and advance):
            stage["first"] = self.next_a[0]
        if load_all or (marker[3] and advance):
            stage["second"] = self.next_a[1]
        if load_all or (marker[5] and advance):
            stage["third"] = self.next_a[2]
        if load_all:
            stage["pole"] = a_value
        elif marker[7] and advance:
            stage["pole"] = self.next_a[3]
        self._set("stage", stage)

    def _track(self, inputs, take, allowed, switch_out, track_load):
        if take:
            (y0_re, y0_im), (y1_re, y1_im) = unpack(self.dout)
            y0_re, y0_im, y1_re, y1_im = (value >> 2 for value in (y0_re, y0_im, y1_re, y1_im))
            self._set("pair_products", (y1_re * y0_re, y1_im * y0_im, y1_im * y0_re, y1_re * y0_im))
            self._set("c_held", self.stage["zero"])
        if self.stage_valid[0]:
            rr, ii, ir, ri = self.pair_products
            self._set("p", ((rr + ii + 8) >> 4, (ir - ri + 8) >> 4))
        if self.stage_valid[1]:
            c_re, c_im = self.c_held
            self._set("error_products", (self.p[1] * c_re, self.p[0] * c_im))
        if self.stage_valid[2]:
            self._set("error", (self.error_products[0] - self.error_products[1] + 32) >> 6)
        if self.stage_valid[3]:
            shifted = self.error >> inputs.get("mu", 0)
            self._set("step_value", max(-STEP_MAX, min(STEP_MAX, shifted)))

        if switch_out:
            self._set("integrator", self.launch_freq << 8)
        elif self.stage_valid[4] and allowed:
            self._set("integrator", (self.integrator + self.step_value) & 0xFFFFFF)

        if not allowed:
            self._set("round_open", 0)
            self._set("stage_valid", [0, 0, 0, 0, 0])
            self._set("launch_pending", 0)
        else:
            self._set("round_open", int(take or (self.round_open and not track_load)))
            self._set("stage_valid", [int(take)] + self.stage_valid[:4])
            self._set("launch_pending", self.stage_valid[4])

    def _sequencer(self, inputs, load, start, advance, switch_out, lookup_done):
        self._set("pending", int(bool(load or (self.pending and not start))))
        if load:
            self._set("request", (int(bool(inputs.get("load_enable", 0))),
                                  inputs.get("load_freq", 0) & 0xFFFF,
                                  inputs.get("load_radius", 0) & 0xFFFF))
        if start:
            self._set("state", POWERS)
            self._set("launch_freq", self.request[1])
            self._set("launch_enable", self.request[0])
        elif self.state == POWERS and self.radius_done:
            self._set("state", LOOKUP)
        elif self.state == LOOKUP and lookup_done:
            self._set("state", ARMED)
        elif self.state == ARMED and advance:
            self._set("state", FLIGHT)
        elif self.state == FLIGHT and switch_out:
            self._set("state", IDLE)
            self._set("set_enabled", self.launch_enable)

    def _datapath(self, inputs, armed):
        stage = self.stage
        pair0, pair1 = unpack(inputs.get("din", 0))

        # Zero section
        zero = [
            self.zero[0].next_state(stage["zero"], self.previous, (self.x[0][0] << 2, self.x[0][1] << 2)),
            self.zero[1].next_state(stage["zero"], self.x[0], (self.x[1][0] << 2, self.x[1][1] << 2)),
        ]
        v = [unit.result for unit in self.zero]

        # Numerator, delay 1
        first = [
            self.first[0].next_state(stage["first"], self.first_delayed, v[0]),
            self.first[1].next_state(stage["first"], v[0], v[1]),
        ]
        w1 = [unit.result for unit in self.first]

        # Numerator, delay 2
        second = [self.second[k].next_state(stage["second"], self.second_line[k][0], w1[k]) for k in range(2)]
        w2 = [unit.result for unit in self.second]

        # Numerator, delay 4
        third = [self.third[k].next_state(stage["third"], self.third_line[k][1], w2[k]) for k in range(2)]
        u = [unit.result for unit in self.third]

        # Recursion, four registers around each lane's loop
        pole = [self.pole[k].next_state(stage["pole"], self.hold[k][1], u[k]) for k in range(2)]
        y = [unit.result for unit in self.pole]

        # Commit
        self.previous = self.x[1]
        self.x = [pair0, pair1]
        for units, states in ((self.zero, zero), (self.first, first), (self.second, second),
                              (self.third, third), (self.pole, pole)):
            for unit, state in zip(units, states):
                unit.commit(state)
        self.first_delayed = v[1]
        self.second_line = [[w1[0]], [w1[1]]]
        self.third_line = [[w2[0], self.third_line[0][0]], [w2[1], self.third_line[1][0]]]
        self.hold = [[y[0], self.hold[0][0]], [y[1], self.hold[1][0]]]
        self.dout = pack((round12(y[0][0]), round12(y[0][1])), (round12(y[1][0]), round12(y[1][1])))
        self.valid_line = [int(bool(inputs.get("din_valid", 0)))] + self.valid_line[:-1]
        self.marker_line = [int(armed)] + self.marker_line[:-1]
