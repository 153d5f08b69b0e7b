# ============================================================================
# trk_top_model.py : edge-accurate model of carnlough_trk at its ports
# ============================================================================

from trk_core_model import CoreModel, REG_RESET, MF_TAPS, LAG, SKEW_MAX, signed

CORE, CFG, RX = 0, 1, 2

# Register offsets
CTRL, STATUS, SKEW, INT_LEN = 0x00, 0x04, 0x08, 0x0C
TIMING_STEP, TIMING_GAIN, CARRIER_GAIN, AMP_CTRL = 0x10, 0x14, 0x18, 0x1C
FRAMING_ERRORS, OVERFLOWS, OVERRUNS, SAMPLES = 0x20, 0x24, 0x28, 0x2C
ALIGN_DROPS, INFO, ERROR_I, ERROR_Q, COEF0 = 0x30, 0x34, 0x38, 0x3C, 0x40

# INFO.REVISION of this register map
REVISION = 2

RESTART_REGISTERS = (CTRL, SKEW, INT_LEN)


def rx_edge_times(segments, j, core_offset_ps=None, core_period_x10=None):
    """Rising and falling edge of rx cycle j from the clock segments.

    A rising edge that falls exactly on a clk_core edge is moved 1 ps later,
    because the order of two simultaneous edges is up to the simulator.
    """
    segment = segments[0]
    for candidate in segments:
        if candidate[0] <= j:
            segment = candidate
        else:
            break
    start_j, start_ps, period_x10, high_ps = segment
    rise = start_ps + ((j - start_j) * period_x10) // 10
    if core_offset_ps is not None:
        k = ((rise - core_offset_ps) * 10) // core_period_x10
        for candidate in (k, k + 1):
            if core_offset_ps + (candidate * core_period_x10) // 10 == rise:
                rise += 1
    return rise, rise + high_ps, period_x10


def sign_extend(value):
    """A 20-bit error as the 32-bit read data."""
    value &= 0xFFFFF
    return value | 0xFFF00000 if value & 0x80000 else value


def core_edge_time(case, k):
    return case["core_offset_ps"] + (k * case["core_period_x10"]) // 10


class RegisterFile:
    def __init__(self, taps):
        self.taps = taps
        self.reset()

    def reset(self):
        self.values = dict(REG_RESET)
        self.coef = [0] * self.taps

    def cfg(self):
        return self.values

    def read(self, address):
        v = self.values
        address &= 0xFC
        if address == CTRL:
            return v["enable"] | (v["modulation"] << 1)
        if address == SKEW:
            return v["skew"]
        if address == INT_LEN:
            return v["int_len"]
        if address == TIMING_STEP:
            return v["timing_step"]
        if address == TIMING_GAIN:
            return v["timing_kp"] | (v["timing_ki"] << 8)
        if address == CARRIER_GAIN:
            return v["carrier_kp"] | (v["carrier_ki"] << 8)
        if address == AMP_CTRL:
            return v["amp_init"] | (v["amp_shift"] << 16)
        if address == INFO:
            return self.taps | (LAG << 8) | (REVISION << 16)
        if COEF0 <= address < COEF0 + 4 * self.taps:
            return self.coef[(address - COEF0) >> 2] & 0xFFF
        return None

    def write(self, address, data, strobe):
        """Returns True when the write restarts the integration."""
        address &= 0xFC
        old = self.read(address)
        if old is None or address in (INFO,):
            return False
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        new = (old & ~mask) | (data & mask)
        v = self.values
        if address == CTRL:
            v["enable"] = new & 1
            v["modulation"] = (new >> 1) & 3
        elif address == SKEW:
            v["skew"] = min(new & 0x3FF, SKEW_MAX)
        elif address == INT_LEN:
            v["int_len"] = min(max(new & 0x1F, 10), 20)
        elif address == TIMING_STEP:
            v["timing_step"] = new & 0x7FFFFFF
        elif address == TIMING_GAIN:
            v["timing_kp"] = new & 0x1F
            v["timing_ki"] = (new >> 8) & 0x1F
        elif address == CARRIER_GAIN:
            v["carrier_kp"] = new & 0x1F
            v["carrier_ki"] = (new >> 8) & 0x1F
        elif address == AMP_CTRL:
            v["amp_init"] = new & 0xFFFF
            v["amp_shift"] = (new >> 16) & 0xF
        elif COEF0 <= address < COEF0 + 4 * self.taps:
            self.coef[(address - COEF0) >> 2] = signed(new, 12)
            return True
        else:
            return False
        return address in RESTART_REGISTERS


class AxiBenchProcess:
    """The testbench's write or read process, one transfer at a time."""

    def __init__(self, transfers, is_write):
        self.transfers = transfers
        self.is_write = is_write
        self.position = 0
        self.state = "idle"
        self.valid = 0
        self.ready = 1
        self.delay_count = 0
        self.lead = 0
        self.current = None

    def drive_edge(self, e, handshake, response):
        """Called at cfg edge e with the sampled handshake and response of cycle e-1."""
        if self.state == "active" and handshake:
            self.current["edge"] = e
            self.valid = 0
            self.state = "response"
            self.delay_count = 0
            self.ready = 1 if self.current.get("delay", 0) == 0 else 0
        elif self.state == "response":
            if response and self.ready:
                self.current["done"] = e
                self.state = "idle"
                self.current = None
            else:
                self.delay_count += 1
                if self.delay_count >= self.current.get("delay", 0):
                    self.ready = 1
        elif self.state == "active" and self.lead > 0:
            # one write channel waits for the other
            self.lead -= 1
            if self.lead == 0:
                self.valid = 1
        if self.state == "idle" and self.position < len(self.transfers):
            transfer = self.transfers[self.position]
            if e >= transfer["start_edge"]:
                self.position += 1
                self.current = transfer
                transfer["start"] = e
                self.lead = transfer.get("lead", 0)
                self.valid = 1 if self.lead == 0 else 0
                self.state = "active"


class TopModel:
    def __init__(self, case, taps=MF_TAPS, recording=None):
        self.case = case
        self.recording = recording
        self.taps = taps
        self.core = CoreModel(taps=taps)
        self.regs = RegisterFile(taps)
        self.writes = AxiBenchProcess(case["writes"], True)
        self.reads = AxiBenchProcess(case["reads"], False)

        # Reset synchronisers of core, cfg and rx
        self.sync1 = [0, 0, 0]
        self.sync2 = [0, 0, 0]

        # rx domain
        self.capture_rise = (0, 0, 0)
        self.capture_fall = (0, 0, 0)
        self.assembly = (0, 0, 0)
        self.gap = 1
        self.write_pointer = 0
        self.read_sync = [0, 0]
        self.memory = [0] * 8
        self.request_sync = [0, 0]
        self.blocked = 0
        self.clear_ack = 0
        self.framing = 0
        self.overflows = 0
        self.reset_delay = [0, 0, 0]
        self.release_edges = 0
        self.counts_cleared = 1
        self.framing_changes = []
        self.overflow_changes = []

        # FIFO read side and pointer clear handshake
        self.read_pointer = 0
        self.write_sync = [0, 0]
        self.out_valid = 0
        self.out_word = 0
        self.rx_running_sync = [0, 0]
        self.ack_sync = [0, 0]
        self.request = 0

        # Register file and AXI
        self.bvalid = 0
        self.rvalid = 0
        self.rdata = 0
        self.cfg_active = False
        self.restart_cycles = set()
        self.framing_sync = [0, 0]
        self.overflow_sync = [0, 0]
        self.cleared_sync = [1, 1]
        self.error_q_read = 0

        self.tready = 0
        self.tready_schedule = sorted(case.get("tready", []))
        self.tready_position = 0

        self.resets = sorted(case["resets"])
        self.port = [0, 0, 0]
        self.reset_position = 0

        self.beats = []
        self.taken_results = []
        self.samples_in = 0
        self.inputs = []
        self.history = {"samples": [], "overruns": [], "align_drops": [], "status": []}
        self.last_values = {}

    # ------------------------------------------------------------------

    def port_level(self, time):
        while self.reset_position < len(self.resets) and self.resets[self.reset_position][0] < time:
            when, which, level = self.resets[self.reset_position]
            self.port[which] = level
            self.reset_position += 1
        for when, which, level in self.resets[self.reset_position:self.reset_position + 1]:
            if when == time:
                raise ValueError("reset port change at an edge, %d ps" % time)
        return self.port

    def lane(self, j):
        lanes = self.case["lanes"]
        if j < len(lanes):
            return lanes[j]
        return (0, 0, 0, 0, 0, 0)

    # ------------------------------------------------------------------
    # rx domain
    # ------------------------------------------------------------------

    def rx_rise(self, j, time):
        port = self.port_level(time)
        before = self.sync2[RX]
        self.sync2[RX] = self.sync1[RX]
        self.sync1[RX] = port[RX]
        in_reset = before == 0 or self.sync2[RX] == 0

        # Pointer clear handshake, register values before this edge
        write_clear = self.request_sync[1]
        blocked = self.blocked
        refuse = write_clear or blocked
        read_synced = self.read_sync[1]

        valid, framing_error, word = self.assembly
        gap = self.gap
        overflow = False
        if valid:
            full = ((self.write_pointer - read_synced) & 15) == 8
            if refuse:
                gap = 1
            elif not full:
                self.memory[self.write_pointer & 7] = word | (gap << 40)
                self.write_pointer = (self.write_pointer + 1) & 15
                gap = 0
            else:
                overflow = True
                gap = 1
        if framing_error:
            gap = 1
        if write_clear:
            self.write_pointer = 0

        settled = not self.counts_cleared
        self.blocked = 0 if in_reset else int((write_clear or (blocked and read_synced != 0)) and settled)
        self.clear_ack = 0 if in_reset else blocked
        self.request_sync = [self.request, self.request_sync[0]]

        # Capture and assembly
        v_rise, sum_i, diff_i = self.capture_rise
        v_fall, sum_q, diff_q = self.capture_fall
        assembled = ((diff_q & 0x3FF) << 30) | ((diff_i & 0x3FF) << 20) | ((sum_q & 0x3FF) << 10) | (sum_i & 0x3FF)
        self.assembly = (v_rise & v_fall, v_rise ^ v_fall, assembled)
        lane = self.lane(j)
        self.capture_rise = (lane[0], lane[2], lane[4])
        self.read_sync = [self.read_pointer, self.read_sync[0]]
        self.gap = gap
        if in_reset:
            self.assembly = (0, 0, 0)
            self.gap = 1

        # Event counts, read as 0 from the first edge that samples the rx
        # reset until four edges after its release, and cleared three edges
        # after that flag rises
        delayed_before = self.reset_delay[2]
        self.reset_delay = [before, self.reset_delay[0], self.reset_delay[1]]
        count_reset = before == 0 and delayed_before == 0
        shown = (0, 0) if self.counts_cleared else (self.framing, self.overflows)
        if count_reset:
            self.framing = 0
            self.overflows = 0
        else:
            if v_rise ^ v_fall and not in_reset:
                self.framing = min(self.framing + 1, 0xFFFF)
            if overflow:
                self.overflows = min(self.overflows + 1, 0xFFFF)
        self.release_edges = 0 if before == 0 else min(self.release_edges + 1, 4)
        self.counts_cleared = int(self.release_edges < 4)
        now = (0, 0) if self.counts_cleared else (self.framing, self.overflows)
        if now[0] != shown[0]:
            self.framing_changes.append(time)
        if now[1] != shown[1]:
            self.overflow_changes.append(time)

    def rx_fall(self, j, time):
        if self.sync2[RX] == 0:
            self.capture_fall = (0, 0, 0)
        else:
            lane = self.lane(j)
            self.capture_fall = (lane[1], lane[3], lane[5])

    # ------------------------------------------------------------------
    # clk_core and clk_cfg edge
    # ------------------------------------------------------------------

    def record(self, name, cycle, value):
        if self.last_values.get(name) != value:
            self.history[name].append((cycle, value))
            self.last_values[name] = value

    def core_edge(self, k, time):
        port = self.port_level(time)
        cycle = k - 1
        core = self.core
        cfg = self.regs.cfg()

        # Register values during cycle k-1, as read at this edge
        status = core.status(cfg)
        if cycle >= 0:
            self.record("samples", cycle, core.samples)
            self.record("overruns", cycle, core.overruns)
            self.record("align_drops", cycle, core.align_drops)
            self.record("status", cycle, status)

        before_core = self.sync2[CORE]
        self.sync2[CORE] = self.sync1[CORE]
        self.sync1[CORE] = port[CORE]

        # Pointer clear handshake. The core reset synchroniser's second stage
        # stays in reset while a requested clear is not acknowledged, and
        # holds the core data path and the FIFO read output with it.
        request = self.request
        acknowledged = self.ack_sync[1]
        overlap = before_core == 0 and self.rx_running_sync[1] == 0
        self.request = int((overlap and not acknowledged) or (request and (overlap or not acknowledged)))
        read_clear = request and acknowledged
        if self.request and not acknowledged:
            self.sync2[CORE] = 0
        self.ack_sync = [self.clear_ack, self.ack_sync[0]]
        self.rx_running_sync = [self.sync2[RX], self.rx_running_sync[0]]
        core_reset = before_core == 0 or self.sync2[CORE] == 0

        # err_tready during cycle k-1
        while (self.tready_position < len(self.tready_schedule)
               and self.tready_schedule[self.tready_position][0] <= cycle):
            self.tready = self.tready_schedule[self.tready_position][1]
            self.tready_position += 1

        # clk_cfg edge, AXI handshakes with the values of the cfg cycle before
        cfg_edge = k % 2 == 0
        restart_now = cycle in self.restart_cycles
        coef = self.regs.coef
        if cfg_edge:
            cfg = dict(cfg)
            coef = list(coef)
            self.cfg_edge(k // 2, k, time, port, status)

        # Core data path for cycle k-1
        if cycle >= 0:
            if self.recording is not None:
                self.recording.append((self.out_valid, self.out_word, dict(cfg), restart_now, self.tready,
                                       list(coef), core_reset))
            out = core.step(self.out_valid, self.out_word, cfg, restart_now, self.tready,
                            coef, reset=core_reset)
            if out.taken is not None:
                self.beats.append((cycle, out.taken))
                self.taken_results.append(out.taken_result)
            if self.out_valid and not core_reset:
                self.samples_in += 1
                self.inputs.append((cycle, self.out_word & ((1 << 40) - 1) == 0))

        # FIFO read side
        empty = self.read_pointer == self.write_sync[1]
        if not empty:
            self.out_word = self.memory[self.read_pointer & 7]
            self.read_pointer = (self.read_pointer + 1) & 15
            self.out_valid = 1
        else:
            self.out_valid = 0
        if read_clear:
            self.read_pointer = 0
            self.out_valid = 0
        self.write_sync = [self.write_pointer, self.write_sync[0]]
        if core_reset:
            self.out_valid = 0

    def register_value(self, address, status):
        address &= 0xFC
        core = self.core
        if address == ERROR_I:
            return sign_extend(core.newest)
        if address == ERROR_Q:
            return sign_extend(self.error_q_read)
        if address == STATUS:
            return status
        if address == FRAMING_ERRORS:
            return 0 if self.cleared_sync[1] else self.framing_sync[1]
        if address == OVERFLOWS:
            return 0 if self.cleared_sync[1] else self.overflow_sync[1]
        if address == OVERRUNS:
            return core.overruns
        if address == SAMPLES:
            return core.samples
        if address == ALIGN_DROPS:
            return core.align_drops
        value = self.regs.read(address)
        return 0 if value is None else value

    def cfg_edge(self, e, k, time, port, status):
        before = self.sync2[CFG]
        self.sync2[CFG] = self.sync1[CFG]
        self.sync1[CFG] = port[CFG]
        cfg_reset = before == 0 or self.sync2[CFG] == 0

        # Ready and valid outputs are 0 while the port is low and until one
        # edge after the synchronised reset has released.
        ready = self.cfg_active and port[CFG] == 1
        self.cfg_active = not cfg_reset

        # Handshakes sampled at this edge
        write_handshake = self.writes.state == "active" and self.writes.valid and ready and not self.bvalid
        read_handshake = self.reads.state == "active" and self.reads.valid and ready and not self.rvalid
        write_response = self.bvalid and self.writes.ready and port[CFG] == 1
        read_response = self.rvalid and self.reads.ready and port[CFG] == 1
        if read_response:
            self.reads.current["value"] = self.rdata

        if read_handshake:
            transfer = self.reads.current
            self.rdata = self.register_value(transfer["address"], status)
            transfer["read_cycle"] = k - 1
            if transfer["address"] & 0xFC == ERROR_I:
                self.error_q_read = (self.core.newest >> 20) & 0xFFFFF
        if write_response:
            self.bvalid = 0
        if read_response:
            self.rvalid = 0
        if write_handshake:
            transfer = self.writes.current
            if self.regs.write(transfer["address"], transfer["data"], transfer.get("strobe", 0xF)):
                self.restart_cycles.update((k, k + 1))
            self.bvalid = 1
        if read_handshake:
            self.rvalid = 1

        self.framing_sync = [self.framing, self.framing_sync[0]]
        self.overflow_sync = [self.overflows, self.overflow_sync[0]]
        self.cleared_sync = [self.counts_cleared, self.cleared_sync[0]]

        if cfg_reset:
            if write_handshake or read_handshake:
                raise ValueError("AXI handshake at the cfg reset edge %d" % e)
            self.regs.reset()
            self.error_q_read = 0
            self.bvalid = 0
            self.rvalid = 0
            self.restart_cycles.discard(k)
            self.restart_cycles.discard(k + 1)

        self.writes.drive_edge(e, write_handshake, write_response)
        self.reads.drive_edge(e, read_handshake, read_response)

    # ------------------------------------------------------------------

    def run(self):
        case = self.case
        end_cycle = case["end_cycle"]
        segments = case["rx_segments"]
        j = 0
        grid = (case["core_offset_ps"], case["core_period_x10"])
        rx_rise, rx_fall, _ = rx_edge_times(segments, j, *grid)
        rx_phase = 0
        k = 0
        core_time = core_edge_time(case, k)
        while k <= end_cycle:
            rx_time = rx_rise if rx_phase == 0 else rx_fall
            if rx_time == core_time and rx_phase == 0:
                raise ValueError("rx edge coincides with a core edge at %d ps" % rx_time)
            if rx_time < core_time:
                if rx_phase == 0:
                    self.rx_rise(j, rx_time)
                    rx_phase = 1
                else:
                    self.rx_fall(j, rx_time)
                    rx_phase = 0
                    j += 1
                    rx_rise, rx_fall, _ = rx_edge_times(segments, j, *grid)
            else:
                self.core_edge(k, core_time)
                k += 1
                core_time = core_edge_time(case, k)
        self.rx_cycles = j
        return self
