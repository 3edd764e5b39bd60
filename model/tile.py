"""Cycle-accurate model of nbic_tile."""

IDLE_LIMIT = 32
RESET_CYCLES = 1
RESET_DELAY = 2
WINDOW_MIN = 4
WINDOW_MAX = 16
WINDOW_INIT = 8
RADIUS_INIT = 0xFD70
INFO_WORD = 0x4E430100
MASK40 = (1 << 40) - 1


def default_section():
    from notch import NotchSection
    return NotchSection()


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def pair_power(pair):
    return sum(signed12(pair >> (12 * k)) ** 2 for k in range(4))


def power_float(value):
    """Unsigned 16-bit float {e[5:0], m[9:0]} of a power sum."""
    if value == 0:
        return 0
    top = value.bit_length() - 1
    if top >= 10:
        mantissa = (value >> (top - 10)) & 0x3FF
    else:
        mantissa = (value << (10 - top)) & 0x3FF
    return ((top + 1) << 10) | mantissa


class PairPower:
    """Two registers deep. The per-sample sums run every cycle, and the power is zero for an
    invalid pair."""

    def __init__(self):
        self.sample_sum = 0
        self.sample_valid = 0
        self.power = 0
        self.power_valid = 0

    def step(self, rst_n, sample_en, pair, pair_valid):
        out = (self.power, self.power_valid)
        if not rst_n:
            self.sample_valid = 0
            self.power_valid = 0
            self.power = 0
        else:
            self.power = self.sample_sum if self.sample_valid else 0
            self.power_valid = self.sample_valid
            self.sample_valid = int(sample_en and pair_valid)
        self.sample_sum = pair_power(pair)
        return out


class PowerMeter:
    def __init__(self):
        self.windows = 0
        self.reset()

    def reset(self):
        self.restart_pending = 0
        self.restart_delay = [0, 0]
        self.sum_in = 0
        self.sum_out = 0
        self.count = 0
        self.snapshot_in = 0
        self.snapshot_out = 0
        self.armed = 1
        self.depth_valid = 0

    def step(self, rst_n, window_log2, sample_en, switch_out, load, clear, power_in, power_out):
        if not rst_n:
            self.reset()
            return
        restart = self.restart_delay[1] and not load
        restart_now = sample_en and (switch_out or self.restart_pending)

        # accumulation
        last_count = (1 << (window_log2 - 1)) - 1
        base_in = 0 if (restart or clear) else self.sum_in
        base_out = 0 if (restart or clear) else self.sum_out
        base_count = 0 if (restart or clear) else self.count
        next_in = (base_in + power_in[0]) & MASK40
        next_out = (base_out + power_out[0]) & MASK40
        window_end = power_out[1] and base_count == last_count
        if window_end:
            self.windows += 1
            self.sum_in = self.sum_out = self.count = 0
            self.snapshot_in = next_in
            self.snapshot_out = next_out
        else:
            self.sum_in = next_in
            self.sum_out = next_out
            self.count = (base_count + power_out[1]) & 0x7FFF

        # reading valid
        if load:
            self.armed = 0
            self.depth_valid = 0
        else:
            if window_end and (self.armed or restart):
                self.depth_valid = 1
            if restart:
                self.armed = 1

        # restart pipeline
        if load:
            self.restart_pending = 0
            self.restart_delay = [0, 0]
        else:
            self.restart_pending = int((switch_out or self.restart_pending) and not sample_en)
            self.restart_delay = [int(restart_now), self.restart_delay[0]]


class NotchRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.enabled = 0
        self.owner = 0
        self.freq_word = 0
        self.track_enable = 0
        self.mu = 0
        self.radius = RADIUS_INIT
        self.load_waiting = 0
        self.switch_waiting = 0
        self.load = 0


class Tile:
    """nbic_tile at the cycle level. step() takes one cycle's inputs and returns that
    cycle's outputs, all of which are registers in the RTL."""

    def __init__(self, notches=2, section=default_section):
        self.notches = notches
        self.sections = [section() for _ in range(notches)]
        self.powers = [PairPower() for _ in range(notches + 1)]
        self.meters = [PowerMeter() for _ in range(notches)]
        self.regs = [NotchRegisters() for _ in range(notches)]
        self.load_enable = [0] * notches
        self.load_freq = [0] * notches
        self.load_radius = [0] * notches
        self.din_q = 0
        self.din_valid_q = 0
        self.idle_count = 0
        self.in_flight = 0
        self.flush_q = 0
        self.dout = 0
        self.dout_valid = 0
        self.reset_pipe = [0] * RESET_DELAY
        self.reset_control()
        self.request = 0
        self.write = 0
        self.requester = 0
        self.address = 0
        self.wdata = 0
        self.answer_word = 0
        self.answer_depth = 0
        self.answer_depth_ok = 0
        self.depth_in_q = 0
        self.depth_out_q = 0

    def reset_control(self):
        self.window_log2 = WINDOW_INIT
        self.meter_clear = 0
        self.answer = 0
        self.ctl_ack = 0
        self.ctl_rdata = 0

    # register map
    def _decode(self):
        address = self.address
        notch_space = (address >> 4) == 1
        index = (address >> 3) & 1
        word = address & 7
        present = notch_space and index < self.notches
        return notch_space, index, word, present

    def in_reset(self):
        """True when the units will be in reset in the coming cycle or the one after, from what
        the port has already shown."""
        return not all(self.reset_pipe)

    def step(self, rst_n=1, din=0, din_valid=0, ctl_req=0, ctl_write=0, ctl_addr=0,
             ctl_wdata=0):
        out = dict(dout=self.dout, dout_valid=self.dout_valid, ctl_ack=self.ctl_ack,
                   ctl_rdata=self.ctl_rdata)

        # the port's reset reaches the units through the edge register and one copy each
        port_rst_n = int(bool(rst_n))
        rst_n = self.reset_pipe[-1]
        self.reset_pipe = [port_rst_n] + self.reset_pipe[:-1]

        # sample enable and sections
        sample_en = int(self.din_valid_q or self.flush_q)
        pair_data = [self.din_q]
        pair_valid = [self.din_valid_q]
        section_out = []
        for n, section in enumerate(self.sections):
            regs = self.regs[n]
            result = section.step(dict(rst_n=rst_n, sample_en=sample_en, din=pair_data[n],
                                       din_valid=pair_valid[n], load=regs.load,
                                       load_enable=self.load_enable[n],
                                       load_freq=self.load_freq[n],
                                       load_radius=self.load_radius[n],
                                       track_enable=regs.track_enable, mu=regs.mu))
            section_out.append(result)
            pair_data.append(result['dout'])
            pair_valid.append(result['dout_valid'])
        busy = [r['busy'] for r in section_out]
        switch_out = [r['switch_out'] for r in section_out]
        freq_now = [r['freq_now'] for r in section_out]

        # powers and meters, with the readings as they stand in this cycle
        readings = [(meter.snapshot_in, meter.snapshot_out, meter.depth_valid)
                    for meter in self.meters]
        power = [unit.step(rst_n, sample_en, pair_data[b], pair_valid[b])
                 for b, unit in enumerate(self.powers)]
        for n, meter in enumerate(self.meters):
            meter.step(rst_n, self.window_log2, sample_en, switch_out[n], self.regs[n].load,
                       self.meter_clear, power[n], power[n + 1])

        # control bus: decode and read select with this cycle's state
        notch_space, index, word, present = self._decode()
        refused = 0
        ctrl_write = [0] * self.notches
        radius_write = [0] * self.notches
        for n in range(self.notches):
            regs = self.regs[n]
            selected = self.request and self.write and present and index == n
            refuse = selected and word <= 1 and regs.enabled and regs.owner != self.requester
            refused |= int(bool(refuse))
            ctrl_write[n] = int(bool(selected and word == 0 and not refuse))
            radius_write[n] = int(bool(selected and word == 1 and not refuse))

        read_word = 0
        depth_read = 0
        depth_ok = 0
        depth_in, depth_out = readings[0][:2]
        if self.write:
            read_word = refused
        elif self.address == 0x00:
            read_word = INFO_WORD | self.notches
        elif self.address == 0x01:
            read_word = self.window_log2
        elif self.address == 0x02:
            read_word = (self.flush_q << 1) | sample_en
        elif notch_space and index < self.notches:
            regs = self.regs[index]
            snapshot_in, snapshot_out, depth_valid = readings[index]
            if word == 0:
                read_word = ((regs.freq_word << 16) | (regs.mu << 2) | (regs.track_enable << 1)
                             | regs.enabled)
            elif word == 1:
                read_word = regs.radius
            elif word == 2:
                pending = regs.load_waiting or regs.switch_waiting or busy[index]
                read_word = ((freq_now[index] << 16) | (depth_valid << 3)
                             | (int(bool(pending)) << 2) | (regs.owner << 1) | regs.enabled)
            elif word == 3:
                depth_read = 1
                depth_ok = depth_valid
                depth_in = snapshot_in
                depth_out = snapshot_out

        # answer stage
        if not rst_n:
            self.reset_control()
        else:
            if not self.answer:
                rdata = 0
            elif not self.answer_depth:
                rdata = self.answer_word
            elif self.answer_depth_ok:
                rdata = (power_float(self.depth_in_q) << 16) | power_float(self.depth_out_q)
            else:
                rdata = 0xFFFFFFFF
            self.ctl_ack = self.answer
            self.ctl_rdata = rdata
            self.answer = self.request
            window_write = self.request and self.write and self.address == 0x01
            if window_write:
                self.window_log2 = min(max(self.wdata & 0x1F, WINDOW_MIN), WINDOW_MAX)
            self.meter_clear = int(bool(window_write))
        self.answer_word = read_word
        self.answer_depth = depth_read
        self.answer_depth_ok = depth_ok
        self.depth_in_q = depth_in
        self.depth_out_q = depth_out

        # notch registers and load hand-off
        for n in range(self.notches):
            regs = self.regs[n]
            issue = regs.load_waiting and not regs.switch_waiting and not busy[n]
            if issue:
                self.load_enable[n] = regs.enabled
                self.load_freq[n] = regs.freq_word
                self.load_radius[n] = regs.radius
            if not rst_n:
                regs.reset()
                continue
            new_enable = self.wdata & 1
            retune = regs.enabled and new_enable and (self.wdata >> 16) != regs.freq_word
            switch_request = ctrl_write[n] and (regs.enabled != new_enable or retune)
            regs.load_waiting = int(bool(switch_request or (regs.load_waiting and not issue)))
            regs.switch_waiting = int(bool(issue or (regs.switch_waiting and not switch_out[n])))
            regs.load = int(bool(issue))
            if ctrl_write[n]:
                regs.enabled = new_enable
                regs.owner = new_enable & self.requester
                regs.freq_word = (self.wdata >> 16) & 0xFFFF
                regs.track_enable = (self.wdata >> 1) & 1
                regs.mu = (self.wdata >> 2) & 0xF
            if radius_write[n]:
                regs.radius = self.wdata & 0xFFFF

        # request register
        self.request = int(bool(ctl_req)) if rst_n else 0
        self.write = int(bool(ctl_write))
        self.requester = (ctl_addr >> 7) & 1
        self.address = ctl_addr & 0x7F
        self.wdata = ctl_wdata & 0xFFFFFFFF

        # output register, flush and input register
        pair_enters = sample_en and self.din_valid_q
        pair_leaves = sample_en and pair_valid[-1]
        if sample_en:
            self.dout = pair_data[-1]
        if not rst_n:
            self.dout_valid = 0
            self.idle_count = 0
            self.in_flight = 0
            self.flush_q = 0
        else:
            self.dout_valid = int(bool(pair_leaves))
            if self.din_valid_q:
                idle_next = 0
            else:
                idle_next = min(self.idle_count + 1, IDLE_LIMIT)
            in_flight_next = (self.in_flight + int(bool(pair_enters))
                              - int(bool(pair_leaves))) & 0xFF
            self.idle_count = idle_next
            self.in_flight = in_flight_next
            self.flush_q = int(idle_next == IDLE_LIMIT and in_flight_next != 0)
        accept = din_valid and rst_n
        self.din_q = din if accept else 0
        self.din_valid_q = int(bool(accept))
        return out


class SampleDistribution:
    """nbic_sample_dist at the cycle level: eight chains' input registers, the tile reset
    pipeline and the selection tree. step() returns this cycle's register outputs."""

    def __init__(self):
        self.reset_delay = 0
        self.tile_rst_n = 0
        self.input_rst_n = [0] * RESET_DELAY
        self.tile_din = [0] * 8
        self.tile_din_valid = [0] * 8
        self.level1 = [(0, 0)] * 4
        self.level2 = [(0, 0)] * 2
        self.selected = (0, 0)
        self.select1 = 0
        self.select2 = 0

    def step(self, rst_n, din, din_valid, chain_sel):
        out = dict(tile_din=list(self.tile_din), tile_din_valid=list(self.tile_din_valid),
                   tile_rst_n=self.tile_rst_n, sel_data=self.selected[0],
                   sel_valid=self.selected[1])
        level1 = [(self.tile_din[2 * k + (chain_sel & 1)],
                   self.tile_din_valid[2 * k + (chain_sel & 1)]) for k in range(4)]
        level2 = [self.level1[2 * k + (self.select1 & 1)] for k in range(2)]
        selected = self.level2[self.select2]
        if not rst_n:
            level1 = [(data, 0) for data, _ in level1]
            level2 = [(data, 0) for data, _ in level2]
            selected = (selected[0], 0)
        self.level1, self.level2, self.selected = level1, level2, selected
        self.select2 = (self.select1 >> 1) & 1
        self.select1 = (chain_sel >> 1) & 3
        self.tile_din = list(din)
        self.tile_din_valid = [int(bool(valid and self.input_rst_n[-1])) for valid in din_valid]
        self.input_rst_n = [self.tile_rst_n] + self.input_rst_n[:-1]
        self.tile_rst_n = self.reset_delay
        self.reset_delay = int(bool(rst_n))
        return out
