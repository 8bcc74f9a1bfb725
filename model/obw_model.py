import collections

import numpy

from obw_package import Package

SYNC, ARMED, RECEIVE, DROP = range(4)

# Output groups are left uncompared for this many cycles after a reset's first edge. The release
# of a reset is exact at the ports, but its assertion may pass through a few register stages.
# The readies after a core reset are the exception: they are compared from the cycle after the
# first control edge of the reset, since no port may accept a transfer while the core is in reset.
INITIAL_SETTLE = 12
CORE_SETTLE = 4
CONTROL_SETTLE = 6

ENABLE_RESET = 1


class Inputs:
    __slots__ = ("rst_n", "ctrl_rst_n", "fft_tvalid", "fft_tlast", "fft_samples",
                 "rdo_tready", "res_tready", "awvalid", "awaddr", "wvalid", "wdata", "wstrb",
                 "bready", "arvalid", "araddr", "rready")

    def __init__(self):
        self.rst_n = 1
        self.ctrl_rst_n = 1
        self.fft_tvalid = 0
        self.fft_tlast = 0
        self.fft_samples = None
        self.rdo_tready = 1
        self.res_tready = 1
        self.awvalid = 0
        self.awaddr = 0
        self.wvalid = 0
        self.wdata = 0
        self.wstrb = 0
        self.bready = 0
        self.arvalid = 0
        self.araddr = 0
        self.rready = 0


class Settings:
    __slots__ = ("enable", "reference", "scale", "decay", "average", "share", "band_low",
                 "band_high")

    def __init__(self, package):
        self.enable = ENABLE_RESET
        self.reference = package.DEFAULT_REFERENCE
        self.scale = package.DEFAULT_SCALE
        self.decay = package.DEFAULT_DECAY
        self.average = package.DEFAULT_AVERAGE
        self.share = package.DEFAULT_SHARE
        self.band_low = package.DEFAULT_BAND_LOW
        self.band_high = package.DEFAULT_BAND_HIGH

    def copy(self):
        other = Settings.__new__(Settings)
        for name in Settings.__slots__:
            setattr(other, name, getattr(self, name))
        return other


# TILE FUNCTION

def power(i, q):
    return i * i + q * q


def log2_power(p):
    if p == 0:
        return 0
    n = p.bit_length() - 1
    return 64 * n + ((64 * p) >> n) - 64


def amplitude_row(p, reference, scale, rows):
    difference = log2_power(p) - reference
    row = (difference * scale) >> 10
    return min(max(row, 0), rows - 1)


class Tiles:
    def __init__(self, package, fade=False):
        self.rows = package.AMPLITUDE_ROWS
        self.fade = fade
        self.counts = numpy.zeros((package.TILES, self.rows, package.TILE_BINS), dtype=numpy.int32)
        self.average = [[0] * package.TILE_BINS for _ in range(package.TILES)]

    def bin(self, k, samples, reference, scale, first, last, m):
        traces = []
        for t, (i, q) in enumerate(samples):
            p = power(i, q)
            row = amplitude_row(p, reference, scale, self.rows)
            if self.counts[t, row, k] < 255:
                self.counts[t, row, k] += 1
            new = p if first else self.average[t][k] + p
            self.average[t][k] = new
            traces.append(new >> m if last else None)
        return traces

    def sweep(self, t, row, group, decay):
        lanes = self.counts[t, row, 8 * group:8 * group + 8]
        word = 0
        for lane in range(8):
            word |= int(lanes[lane]) << (8 * lane)
        decrement = lanes >> decay
        if self.fade:
            decrement = numpy.maximum(decrement, (lanes != 0).astype(lanes.dtype))
        self.counts[t, row, 8 * group:8 * group + 8] = lanes - decrement
        return word

    def clear(self, address):
        row = address >> 4
        group = address & 15
        self.counts[:, row::8, 8 * group:8 * group + 8] = 0
        for t in range(len(self.average)):
            self.average[t][address] = 0


# SEARCHER

def search(prefix, share, band_low, band_high, frame):
    total = prefix[-1]

    def p(n):
        return prefix[n] if n >= 0 else 0

    def edge(target):
        n = 0
        while prefix[n] <= target:
            n += 1
        below = p(n - 1)
        return 65536 * n + (65536 * (target - below)) // (prefix[n] - below)

    no_power = total == 0
    if no_power:
        low_edge = high_edge = 0
    else:
        low_edge = edge(total * (65536 - share) // 131072)
        high_edge = edge(total * (65536 + share) // 131072)
    reversed_band = band_low > band_high
    band = 0 if reversed_band else p(band_high) - p(band_low - 1)
    beat0 = (low_edge | high_edge << 32 | int(no_power) << 64 | int(reversed_band) << 65
             | (frame & 0xFFFF) << 96)
    beat1 = total | band << 64
    return beat0, beat1


class Searcher:
    def __init__(self):
        self.filling = False
        self.prefix = []
        self.total = 0
        self.frame = 0

    def slot(self, traces, first, last, abandon, settings):
        result = None
        if first:
            self.filling = True
            self.prefix = []
            self.total = 0
        if traces is not None and self.filling:
            for trace in traces:
                self.total += trace
                self.prefix.append(self.total)
        if abandon:
            self.filling = False
        if last and self.filling:
            assert len(self.prefix) == 512, "last mark after %d traces" % len(self.prefix)
            result = search(self.prefix, settings[0], settings[1], settings[2], self.frame)
            self.frame = (self.frame + 1) & 0xFFFF
            self.filling = False
        return result


# CORE DOMAIN

class Core:
    def __init__(self, package, fade=False):
        self.package = package
        self.sync = [0, 0]
        self.known = False
        self.tiles = Tiles(package, fade)
        self.reset_state()

    def reset_state(self):
        package = self.package
        self.fft_valid = 0
        self.fft_last = 0
        self.fft_samples = None
        self.state = SYNC
        self.count = 0
        self.staged = Settings(package)
        self.apply_copy = 1
        self.clear_copy = 1
        self.clear_start = True
        self.clear_active = False
        self.clear_address = 0
        self.clear_done_edge = None
        self.clear_done = 0
        self.window = 0
        self.window_m = 0
        self.spectrum_reference = 0
        self.spectrum_scale = 0
        self.spectrum_first = False
        self.spectrum_last = False
        self.position = 0
        self.credits = 0
        self.readout_pipe = collections.deque()
        self.readout_fifo = collections.deque()
        self.result_pipe = collections.deque()
        self.result_fifo = collections.deque()
        self.result_second = None
        self.spectra = 0
        self.malformed = 0
        self.dropped = 0
        self.lost = 0
        self.running = 0
        self.searcher = Searcher()
        self.issued = 0
        self.written = 0

    def in_reset(self):
        return self.sync[1] == 0

    def status(self):
        return (self.clear_done, self.spectra, self.malformed, self.dropped, self.lost)


class Control:
    def __init__(self, package):
        self.package = package
        self.sync = [0, 0]
        self.known = False
        self.reset_state()

    def reset_state(self):
        package = self.package
        self.registers = Settings(package)
        self.aw_held = 0
        self.aw_address = 0
        self.w_held = 0
        self.w_data = 0
        self.w_strobe = 0
        self.bvalid = 0
        self.rvalid = 0
        self.rdata = 0
        self.rdata_care = True
        self.port = 0
        self.apply_level = 0
        self.clear_level = 0

    def in_reset(self):
        return self.sync[1] == 0


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class Top:
    def __init__(self, package=None, fade=False):
        self.package = package or Package()
        self.core = Core(self.package, fade)
        self.control = Control(self.package)
        self.cycle = 0
        self.rdo = (0, 0, 0, 0)
        self.res = (0, 0, 0)
        self.ctl = (0, 0, 0, 0, 0, 0)
        self.rdo_settle = None
        self.res_settle = None
        self.ready_settle = None
        self.response_settle = None
        self.rdata_settle = None
        self.core_resetting = False
        self.control_resetting = False
        self.hazards = []
        self.events = []
        self.admitted = []
        self.update_care()

    # CARE

    def settled(self, limit):
        return limit is not None and self.cycle > limit

    def update_care(self):
        core = self.core.known
        control = self.control.known
        self.rdo_care = core and self.settled(self.rdo_settle)
        self.res_care = core and self.settled(self.res_settle)
        self.ready_care = core and control and self.settled(self.ready_settle)
        self.response_care = control and self.settled(self.response_settle)
        self.rdata_care = (core and control and self.settled(self.rdata_settle)
                           and self.control.rdata_care)

    # EDGE

    def step(self, inputs):
        """Edge n from the inputs of cycle n, leaving the outputs of cycle n + 1."""
        n = self.cycle
        control_edge = n % 2 == 0
        core = self.core
        control = self.control

        # Synchronisers assert at once
        core_active = core.known or not inputs.rst_n
        control_active = control.known or not inputs.ctrl_rst_n
        if not inputs.rst_n:
            core.sync = [0, 0]
        if not inputs.ctrl_rst_n:
            control.sync = [0, 0]

        core_reset = core.in_reset() or not core.known
        core_status = core.status()
        core_running = core.running if core.known else 0
        control_registers = control.registers
        apply_level = control.apply_level if control.known else 0
        clear_level = control.clear_level if control.known else 0

        if core_active:
            if core.in_reset():
                self.core_reset(n)
            else:
                self.core_edge(n, inputs, control_registers, apply_level, clear_level)
            core.sync = [1, core.sync[0]] if inputs.rst_n else [0, 0]

        if control_edge and control_active:
            if control.in_reset():
                self.control_reset(n)
            else:
                self.control_edge(n, inputs, core_status, core_reset, core_running)
            control.sync = [1, control.sync[0]] if inputs.ctrl_rst_n else [0, 0]

        self.cycle = n + 1
        self.outputs()
        self.update_care()

    def core_reset(self, n):
        core = self.core
        if not self.core_resetting:
            if core.known:
                self.rdo_settle = n + CORE_SETTLE
                self.ready_settle = max(self.ready_settle or 0, n + n % 2)     # first control edge
            else:
                self.rdo_settle = n + INITIAL_SETTLE
                self.ready_settle = max(self.ready_settle or 0, n + INITIAL_SETTLE)
            self.res_settle = self.rdo_settle
            self.rdata_settle = max(self.rdata_settle or 0, self.rdo_settle)
            self.log(n, "core reset")
        self.core_resetting = True
        core.known = True
        core.reset_state()

    def control_reset(self, n):
        control = self.control
        if not self.control_resetting:
            settle = n + (CONTROL_SETTLE if control.known else INITIAL_SETTLE)
            self.response_settle = settle
            self.ready_settle = max(self.ready_settle or 0, settle)
            self.rdata_settle = max(self.rdata_settle or 0, settle)
            self.log(n, "control reset")
        self.control_resetting = True
        control.known = True
        control.reset_state()

    # CORE EDGE

    def core_edge(self, n, inputs, registers, apply_level, clear_level):
        core = self.core
        package = self.package
        tiles = core.tiles
        staged = core.staged
        core.running = 1
        self.core_resetting = False

        # Commands
        apply_rise = apply_level and not core.apply_copy
        clear_rise = clear_level and not core.clear_copy
        core.apply_copy = apply_level
        core.clear_copy = clear_level

        # Clear sequencing
        clear_first = core.clear_start
        clear_now = clear_first or core.clear_active
        if clear_first:
            core.clear_address = 0
            core.clear_done_edge = None
            core.position = 0
            core.credits = 0
            core.window = 0
            core.clear_done = 0
            self.log(n, "clear start")
        clear_slot = core.clear_address
        abandon = clear_first

        # Framer
        valid = core.fft_valid
        last = core.fft_last
        samples = core.fft_samples
        bin_slot = False
        beat = 0
        first_mark = False
        last_mark = False
        frame_settings = None

        if clear_first and core.state == RECEIVE:
            core.state = DROP
            core.dropped += 1
            self.log(n, "spectrum aborted by clear")

        state = core.state
        end = None
        if state == SYNC:
            if not valid or last:
                core.state = ARMED
        elif state == ARMED:
            if valid:
                core.count = 0
                if not staged.enable or clear_now:
                    core.dropped += 1
                    core.state = DROP
                    self.log(n, "spectrum dropped")
                else:
                    core.state = RECEIVE
                    if core.window == 0:
                        core.window_m = staged.average
                    core.spectrum_reference = staged.reference
                    core.spectrum_scale = staged.scale
                    core.spectrum_first = core.window == 0
                    core.spectrum_last = core.window == (1 << core.window_m) - 1
                    bin_slot = True
                    first_mark = core.spectrum_last
                end = True
        elif state == RECEIVE:
            if valid:
                core.count += 1
                bin_slot = True
                end = True
            else:
                core.state = ARMED
                core.malformed += 1
                core.window = 0
                abandon = True
                self.log(n, "malformed: valid low at beat %d" % (core.count + 1))
        elif state == DROP:
            if valid:
                core.count += 1
                end = True
            else:
                core.state = ARMED

        if end:
            receiving = core.state == RECEIVE
            beat = core.count
            if beat == 127 or last:
                if beat == 127 and last:
                    core.state = ARMED
                    if receiving:
                        core.spectra += 1
                        core.credits = package.SWEEP_CREDITS
                        if core.spectrum_last:
                            core.window = 0
                            last_mark = True
                            frame_settings = (staged.share, staged.band_low, staged.band_high)
                        else:
                            core.window += 1
                else:
                    core.state = SYNC if beat == 127 else ARMED
                    if receiving:
                        core.malformed += 1
                        core.window = 0
                        abandon = True
                        self.log(n, "malformed at beat %d" % beat)

        # Slot
        sweep_slot = (not bin_slot and not clear_now and core.credits > 0
                      and len(core.readout_fifo) + len(core.readout_pipe) < package.READOUT_FIFO_DEPTH)
        traces = None
        if bin_slot:
            traces = tiles.bin(beat, samples, core.spectrum_reference, core.spectrum_scale,
                               core.spectrum_first, core.spectrum_last, core.window_m)
            if not core.spectrum_last:
                traces = None
        elif clear_now:
            tiles.clear(clear_slot)
        elif sweep_slot:
            position = core.position
            row = position // 64
            group = (position // 4) % 16
            tile = position % 4
            word = tiles.sweep(tile, row, group, staged.decay)
            tags = (int(position == 0), int(group == 15 and tile == 3))
            core.readout_pipe.append((n + package.READOUT_ROUND_TRIP, tags, word))
            core.position = (position + 1) % package.SWEEP_WORDS
            core.credits -= 1
            core.issued += 1

        result = core.searcher.slot(traces, first_mark, last_mark, abandon, frame_settings)
        if result is not None:
            core.result_pipe.append((n + package.TRACE_TO_RESULT, result, n))
            self.log(n, "frame %d swapped" % ((core.searcher.frame - 1) & 0xFFFF))

        # Clear progress
        if clear_now:
            core.clear_address = clear_slot + 1
            core.clear_active = core.clear_address < package.CLEAR_SLOTS
            if not core.clear_active:
                core.clear_done_edge = n + 1
        elif core.clear_done_edge == n:
            core.clear_done = 1
            core.clear_done_edge = None
        core.clear_start = bool(clear_rise)

        # Apply
        if apply_rise:
            core.staged = registers.copy()
            self.log(n, "apply")

        # Readout FIFO
        if self.rdo[0] and inputs.rdo_tready:
            core.readout_fifo.popleft()
        if core.readout_pipe and core.readout_pipe[0][0] == n:
            _, tags, word = core.readout_pipe.popleft()
            core.readout_fifo.append((tags[0], tags[1], word))
            core.written += 1
        assert len(core.readout_fifo) <= package.READOUT_FIFO_DEPTH, "readout FIFO overflow"

        # Results FIFO
        occupancy = len(core.result_fifo)
        if self.res[0] and inputs.res_tready:
            core.result_fifo.popleft()
        if core.result_second is not None:
            core.result_fifo.append((1, core.result_second))
            core.result_second = None
        if core.result_pipe and core.result_pipe[0][0] == n:
            _, (beat0, beat1), decision = core.result_pipe.popleft()
            if occupancy <= package.RESULT_FIFO_DEPTH - 2:
                core.result_fifo.append((0, beat0))
                core.result_second = beat1
                self.admitted.append(decision)
            else:
                core.lost += 1
                self.log(n, "result lost")
        assert len(core.result_fifo) <= package.RESULT_FIFO_DEPTH, "results FIFO overflow"

        # Input register
        core.fft_valid = inputs.fft_tvalid
        core.fft_last = inputs.fft_tlast if inputs.fft_tvalid else 0
        core.fft_samples = inputs.fft_samples if inputs.fft_tvalid else None

        core.spectra &= 0xFFFFFFFF
        core.malformed &= 0xFFFFFFFF
        core.dropped &= 0xFFFFFFFF
        core.lost &= 0xFFFFFFFF

    # CONTROL EDGE

    def read_register(self, address, status):
        package = self.package
        registers = self.control.registers
        clear_done, spectra, malformed, dropped, lost = status
        values = {
            package.REG_CONTROL: registers.enable,
            package.REG_COMMAND: 0,
            package.REG_REFERENCE: registers.reference,
            package.REG_SCALE: registers.scale,
            package.REG_DECAY: registers.decay,
            package.REG_AVERAGE: registers.average,
            package.REG_SHARE: registers.share,
            package.REG_BAND: registers.band_low | registers.band_high << 16,
            package.REG_STATUS: clear_done,
            package.REG_SPECTRA: spectra,
            package.REG_MALFORMED: malformed,
            package.REG_DROPPED: dropped,
            package.REG_LOST: lost,
            package.REG_ID: package.DESIGN_ID,
        }
        return values.get(address, 0)

    def write_register(self, address, data, strobe):
        package = self.package
        control = self.control
        registers = control.registers.copy()
        mask = strobe_mask(strobe)

        def merge(old, field):
            keep = mask & field
            return (old & ~keep) | (data & keep)

        if address == package.REG_CONTROL:
            registers.enable = merge(registers.enable, 0x1)
        elif address == package.REG_COMMAND:
            command = merge(0, 0x3)
            control.apply_level = command & 1
            control.clear_level = command >> 1 & 1
        elif address == package.REG_REFERENCE:
            registers.reference = merge(registers.reference, 0xFFF)
        elif address == package.REG_SCALE:
            registers.scale = merge(registers.scale, 0xFF)
        elif address == package.REG_DECAY:
            registers.decay = merge(registers.decay, 0x7)
        elif address == package.REG_AVERAGE:
            if strobe & 1:
                registers.average = min(data & 0xF, 8)
        elif address == package.REG_SHARE:
            registers.share = merge(registers.share, 0xFFFF)
        elif address == package.REG_BAND:
            band = merge(registers.band_low | registers.band_high << 16, 0x01FF01FF)
            registers.band_low = band & 0x1FF
            registers.band_high = band >> 16 & 0x1FF
        control.registers = registers

    def control_edge(self, n, inputs, core_status, core_reset, core_running):
        control = self.control
        self.control_resetting = False
        awready, wready, arready = self.ctl[0], self.ctl[1], self.ctl[2]

        # A valid that meets a settling ready could be taken either way, so the case is refused.
        if not self.ready_care and self.core.known and control.known:
            free_w = not control.bvalid
            if inputs.awvalid and not awready and free_w and not control.aw_held:
                self.hazards.append("cycle %d: write address waits on a settling ready" % n)
            if inputs.wvalid and not wready and free_w and not control.w_held:
                self.hazards.append("cycle %d: write data waits on a settling ready" % n)
            if inputs.arvalid and not arready and not control.rvalid:
                self.hazards.append("cycle %d: read address waits on a settling ready" % n)

        aw_shake = inputs.awvalid and awready
        w_shake = inputs.wvalid and wready
        ar_shake = inputs.arvalid and arready
        b_shake = control.bvalid and inputs.bready
        r_shake = control.rvalid and inputs.rready

        control.apply_level = 0
        control.clear_level = 0

        # Read
        if ar_shake:
            control.rdata = self.read_register(inputs.araddr, core_status)
            control.rvalid = 1
            status_read = inputs.araddr >= self.package.REG_STATUS and inputs.araddr < self.package.REG_ID
            control.rdata_care = not (status_read and self.rdata_settle is not None
                                      and n <= self.rdata_settle)
        elif r_shake:
            control.rvalid = 0
            control.rdata = 0
            control.rdata_care = True

        # Write
        if b_shake:
            control.bvalid = 0
        if aw_shake:
            control.aw_held = 1
            control.aw_address = inputs.awaddr
        if w_shake:
            control.w_held = 1
            control.w_data = inputs.wdata
            control.w_strobe = inputs.wstrb
        if control.aw_held and control.w_held:
            self.write_register(control.aw_address, control.w_data, control.w_strobe)
            control.aw_held = 0
            control.w_held = 0
            control.bvalid = 1
            self.log(n, "write 0x%02x = 0x%08x" % (control.aw_address, control.w_data))

        control.port = int(not core_reset and bool(core_running))

    # OUTPUTS

    def outputs(self):
        core = self.core
        control = self.control
        if core.readout_fifo:
            user, last, word = core.readout_fifo[0]
            self.rdo = (1, user, last, word)
        else:
            self.rdo = (0, 0, 0, 0)
        if core.result_fifo:
            last, beat = core.result_fifo[0]
            self.res = (1, last, beat)
        else:
            self.res = (0, 0, 0)
        port = control.port
        self.ctl = (int(port and not control.aw_held and not control.bvalid),
                    int(port and not control.w_held and not control.bvalid),
                    int(port and not control.rvalid),
                    control.bvalid,
                    control.rvalid,
                    control.rdata if control.rvalid else 0)

    # SELF CHECK

    def check_end(self):
        core = self.core
        pending = len(core.readout_pipe) + len(core.readout_fifo)
        assert core.written + len(core.readout_pipe) == core.issued, "sweep words lost"
        return pending

    def log(self, n, text):
        self.events.append((n, text))
