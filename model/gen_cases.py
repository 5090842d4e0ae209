#!/usr/bin/env python3

import argparse
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cqm_model import (  # noqa: E402
    CqmModel, INPUTS, OUTPUTS, NUM_PORTS, ENTRIES, POOLS, FIFO_DEPTH, COUNT_MASK, make_record, record_fields,
    register_mapped, register_locked, REG_CFG_LOCK, REG_QUEUE_RETURN,
    REG_ID, REG_CONFIG, REG_ERR_STATUS, REG_INJECT_LO, REG_INJECT_HI, REG_INJECT_ARM, REG_DROP_LOG,
    REG_EMPTY_LOG, REG_ECC_LOG, REG_PARITY_LOG, REG_OVERFLOW_LOG, REG_ECC_HANDLE, REG_POOL_SIZE, REG_POOL_CREDIT,
    REG_QUEUE_LIMIT, REG_QUEUE_COUNT, REG_PORT_LIMIT, REG_PORT_COUNT, OKAY, SLVERR,
    ERR_INELIG_QUEUE, ERR_INELIG_PORT, ERR_DROP, ERR_BAD_QUEUE, ERR_EMPTY, ERR_SINGLE, ERR_DOUBLE, ERR_PARITY,
    ERR_OVERFLOW, WR1, RD1,
)

LINE_BITS = 512
CONTROL = [("present", 1), ("window", 1)]
MAX_CYCLES = 8192
COMMAND = "python3 model/gen_cases.py"

# outputs of the core domain, which a lock write must leave as they are
CORE_OUTPUTS = ("grant_ready", "elig_queue", "elig_port", "release_valid", "release_data", "cpl_ready",
                "credit_valid", "credit_pool", "credit_count")


# revision 2 lines carry the number of the directed test that a cycle belongs to, 0 for none
def line_layout(revision=1):
    fields = CONTROL + INPUTS + [("expect_" + name, width) for name, width in OUTPUTS]
    fields.append(("care", len(OUTPUTS)))
    if revision >= 2:
        fields.insert(0, ("test", 8))
    used = sum(width for _, width in fields)
    return [("spare", LINE_BITS - used)] + fields


def queue_limit(q):
    return REG_QUEUE_LIMIT + 4 * q


def queue_count(q):
    return REG_QUEUE_COUNT + 4 * q


def port_limit(p):
    return REG_PORT_LIMIT + 4 * p


def port_count(p):
    return REG_PORT_COUNT + 4 * p


def pool_size(i):
    return REG_POOL_SIZE + 4 * i


def pool_credit(i):
    return REG_POOL_CREDIT + 4 * i


class AxiOp:
    def __init__(self, kind, address, data=0, strobe=0xF, expect=None, w_delay=0, concurrent=False, resp=None):
        self.kind = kind
        self.resp = resp
        self.address = address
        self.data = data
        self.strobe = strobe
        self.expect = expect
        self.w_delay = w_delay
        self.concurrent = concurrent
        self.sequence = 0
        self.result = None
        self.response = None
        self.locked = False
        self.refused = False


class Harness:
    def __init__(self, name, seed, num_queues=128, elig_reserve=2, scheduler_delay=1, max_cycles=MAX_CYCLES,
                 revision=1, return_bound=False):
        self.name = name
        self.revision = revision
        self.return_bound = return_bound
        self.options = f"--revision {revision} --return-bound" if return_bound else ""
        self.rng = random.Random(seed)
        self.model = CqmModel(num_queues, elig_reserve, scheduler_delay, revision, return_bound)
        self.max_cycles = max_cycles
        self.layout = line_layout(revision)
        self.lines = []
        self.test = 0
        self.tests_begun = set()
        self.core_trace = []
        self.lock_data = 1
        self.cycle = 0
        self.window = False
        self.window_cycles = 0
        self.window_grants = 0
        self.window_completions = 0

        self.drive = {name: 0 for name, _ in INPUTS}
        self.prev_outputs = None
        self.prev_care = None
        self.decided = deque(maxlen=scheduler_delay)

        # traffic agents
        self.scheduler = None
        self.consumer = None
        self.release_ready = lambda h: 1
        self.credit_ready = lambda h: 1
        self.forced_grant = None
        self.forced_completion = None
        self.completion_hold = None
        self.handle = 1
        self.pending = [deque() for _ in range(NUM_PORTS)]
        self.grants = 0
        self.completions = 0
        self.releases = []
        self.credits = [0] * POOLS

        # axi master, which changes the payload of a channel right after its handshake
        self.noise = random.Random(seed + 1000)
        self.write_ops = deque()
        self.read_ops = deque()
        self.write_current = None
        self.read_current = None
        self.w_delay = 0
        self.handshakes = {}
        self.bready = lambda h: 1
        self.rready = lambda h: 1
        self.axi_hold = False
        self.sequence = 0
        self.written = set()
        self.read_addresses = set()
        self.taken_at = {}
        self.watch = None

    # stimulus of one cycle

    def step(self, **overrides):
        model = self.model
        outputs = model.outputs()
        care = model.care(outputs)
        x = self.drive
        x["cfg_phase"] = self.cycle & 1

        if not (self.cycle & 1):
            self._axi_update()

        # scheduler
        x["grant_valid"] = 0
        record = None
        if self.forced_grant is not None:
            record = self.forced_grant
            self.forced_grant = None
        elif self.scheduler is not None and self.prev_outputs is not None:
            record = self.scheduler(self)
        if record is not None:
            x["grant_valid"] = 1
            x["grant_data"] = record

        # consumer
        if self.completion_hold is None:
            if self.forced_completion is not None:
                self.completion_hold = self.forced_completion
                self.forced_completion = None
            elif self.consumer is not None:
                self.completion_hold = self.consumer(self)
        x["cpl_valid"] = int(self.completion_hold is not None)
        if self.completion_hold is not None:
            x["cpl_port"] = self.completion_hold

        x["release_ready"] = self.release_ready(self)
        x["credit_ready"] = self.credit_ready(self)
        x.update(overrides)

        model.step(x)
        if model.return_refused and self.write_current is not None:
            self.write_current.refused = True
        self._record(x, outputs, care)
        self.core_trace.append(tuple(outputs[name] if care[name] else None for name in CORE_OUTPUTS)
                               + (x["grant_valid"], x["grant_data"], x["cpl_valid"], x["cpl_port"]))

        # pin-level view, completion first
        if x["cpl_valid"] and outputs["cpl_ready"]:
            port = x["cpl_port"]
            if self.pending[port]:
                self.pending[port].popleft()
            self.completion_hold = None
            self.completions += 1
            if self.window:
                self.window_completions += 1
        if x["grant_valid"] and outputs["grant_ready"]:
            fields = record_fields(x["grant_data"])
            if len(self.pending[fields["port"]]) < ENTRIES:
                self.pending[fields["port"]].append((fields["queue"], self.cycle))
            self.grants += 1
            if self.window:
                self.window_grants += 1
        if outputs["release_valid"] and x["release_ready"] and care["release_valid"]:
            self.releases.append(outputs["release_data"])
        if outputs["credit_valid"] and x["credit_ready"] and care["credit_valid"]:
            self.credits[outputs["credit_pool"]] += outputs["credit_count"]
        if model.core_reset_last:
            for port_list in self.pending:
                port_list.clear()
            self.completion_hold = None

        # handshakes at cfg edges
        if x["cfg_phase"]:
            for channel, valid, ready in (("aw", "s_axi_awvalid", "s_axi_awready"), ("w", "s_axi_wvalid", "s_axi_wready"),
                                          ("ar", "s_axi_arvalid", "s_axi_arready")):
                if x[valid] and outputs[ready]:
                    self.taken_at[channel] = self.cycle
            self.handshakes = {
                "aw": x["s_axi_awvalid"] and outputs["s_axi_awready"],
                "w": x["s_axi_wvalid"] and outputs["s_axi_wready"],
                "b": x["s_axi_bready"] and outputs["s_axi_bvalid"],
                "ar": x["s_axi_arvalid"] and outputs["s_axi_arready"],
                "r": x["s_axi_rready"] and outputs["s_axi_rvalid"],
                "bresp": outputs["s_axi_bresp"],
                "rdata": outputs["s_axi_rdata"],
                "rresp": outputs["s_axi_rresp"],
            }

        if self.window:
            self.window_cycles += 1
        self.prev_outputs = outputs
        self.prev_care = care
        self.decided.append((outputs, care))
        self.cycle += 1
        assert self.cycle <= self.max_cycles, f"{self.name}: more than {self.max_cycles} cycles"
        if self.watch is not None:
            self.watch(outputs)
        return outputs

    def _record(self, x, outputs, care):
        values = {"present": 1, "window": int(self.window), "test": self.test}
        values.update(x)
        for name, _ in OUTPUTS:
            values["expect_" + name] = outputs[name] if care[name] else 0
        mask = 0
        for name, _ in OUTPUTS:
            mask = (mask << 1) | int(care[name])
        values["care"] = mask
        word = 0
        for name, width in self.layout:
            value = values.get(name, 0)
            assert 0 <= value < (1 << width), (name, value)
            word = (word << width) | value
        self.lines.append(word)

    # axi master, driven just after cfg edges

    def _axi_update(self):
        x = self.drive
        handshakes = self.handshakes
        self.handshakes = {}
        if self.axi_hold:
            for name in ("s_axi_awvalid", "s_axi_wvalid", "s_axi_arvalid", "s_axi_bready", "s_axi_rready"):
                x[name] = 0
            return

        # write channel
        op = self.write_current
        if op is not None:
            if handshakes.get("aw"):
                x["s_axi_awvalid"] = 0
                x["s_axi_awaddr"] = self.noise.randrange(1 << 12)
            if handshakes.get("w"):
                x["s_axi_wvalid"] = 0
                x["s_axi_wdata"] = self.noise.randrange(1 << 32)
                x["s_axi_wstrb"] = self.noise.randrange(16)
            if handshakes.get("b"):
                op.response = handshakes["bresp"]
                self._finish(op)
                self.write_current = None
            elif self.w_delay > 0:
                self.w_delay -= 1
                if self.w_delay == 0:
                    x["s_axi_wvalid"] = 1
        if self.write_current is None and self.write_ops and self._may_start(self.write_ops[0]):
            op = self.write_ops.popleft()
            op.locked = bool(self.model.cfg_lock)
            self.write_current = op
            self.w_delay = op.w_delay
            x["s_axi_awvalid"] = 1
            x["s_axi_awaddr"] = op.address
            x["s_axi_awprot"] = self.rng.randrange(8)
            x["s_axi_wdata"] = op.data
            x["s_axi_wstrb"] = op.strobe
            x["s_axi_wvalid"] = int(op.w_delay == 0)
        x["s_axi_bready"] = int(self.write_current is not None and bool(self.bready(self)))

        # read channel
        op = self.read_current
        if op is not None:
            if handshakes.get("ar"):
                x["s_axi_arvalid"] = 0
                x["s_axi_araddr"] = self.noise.randrange(1 << 12)
            if handshakes.get("r"):
                op.result = handshakes["rdata"]
                op.response = handshakes["rresp"]
                self._finish(op)
                self.read_current = None
        if self.read_current is None and self.read_ops and self._may_start(self.read_ops[0]):
            op = self.read_ops.popleft()
            self.read_current = op
            x["s_axi_arvalid"] = 1
            x["s_axi_araddr"] = op.address
            x["s_axi_arprot"] = self.rng.randrange(8)
        x["s_axi_rready"] = int(self.read_current is not None and bool(self.rready(self)))

    # accesses run in program order unless marked concurrent
    def _may_start(self, op):
        if op.concurrent:
            return True
        for other in (self.write_current, self.read_current):
            if other is not None and other.sequence < op.sequence:
                return False
        for queue in (self.write_ops, self.read_ops):
            if queue and queue[0].sequence < op.sequence:
                return False
        return True

    def _finish(self, op):
        if op.kind == "w":
            self.written.add(op.address & 0xFFC)
        else:
            self.read_addresses.add(op.address & 0xFFC)
        if op.resp is None:
            refused = op.kind == "w" and (op.refused or (op.locked and register_locked(op.address)))
            op.resp = OKAY if register_mapped(op.address, self.revision) and not refused else SLVERR
        if op.resp != "any":
            assert op.response == op.resp, (self.name, self.cycle, hex(op.address), op.response)
        if op.expect is not None:
            expected = op.expect(op.result) if callable(op.expect) else op.result == op.expect
            assert expected, (f"{self.name} cycle {self.cycle}: read {op.address:#05x} gave "
                              f"{op.result:#x}, expected {op.expect if not callable(op.expect) else 'check'}")

    def _sequence(self, op):
        self.sequence += 1
        op.sequence = self.sequence

    def write(self, address, data, strobe=0xF, w_delay=0, concurrent=False, resp=None):
        op = AxiOp("w", address, data, strobe, w_delay=w_delay, concurrent=concurrent, resp=resp)
        self._sequence(op)
        self.write_ops.append(op)
        return op

    def read(self, address, expect=None, concurrent=False, resp=None):
        op = AxiOp("r", address, expect=expect, concurrent=concurrent, resp=resp)
        self._sequence(op)
        self.read_ops.append(op)
        return op

    def axi_busy(self):
        return bool(self.write_ops or self.read_ops or self.write_current or self.read_current)

    # directed tests of revisions 2 and 3, marked in the lines of their cycles

    def begin(self, name):
        number, run, _ = directed_tests(self.revision, self.return_bound)[name]
        assert run == self.name, (name, self.name)
        self.test = number
        self.tests_begun.add(name)

    def end(self):
        self.settle_axi()
        self.test = 0

    # sequencing

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, condition, limit=2000):
        for _ in range(limit):
            if condition():
                return
            self.step()
        raise AssertionError(f"{self.name}: condition not met within {limit} cycles at cycle {self.cycle}")

    def settle_axi(self, limit=3000):
        self.run_until(lambda: not self.axi_busy(), limit)

    def to_phase(self, phase):
        while (self.cycle & 1) != phase:
            self.step()

    def power_up(self, scan_pulse=False):
        self.drive["core_rst_n"] = 0
        self.drive["cfg_rst_n"] = 0
        if scan_pulse:
            self.run(2)
            self.drive["scan_en"] = 1
            self.run(3)
            self.drive["scan_en"] = 0
        self.run(12)
        self.drive["core_rst_n"] = 1
        self.drive["cfg_rst_n"] = 1
        self.run_until(lambda: self.model.core_run and self.model.cfg_reset == 0 and self.model.awready_q, 40)

    def pending_ports(self, exclude_recent=0):
        ports = []
        for port in range(NUM_PORTS):
            if self.pending[port] and self.pending[port][0][1] <= self.cycle - 1 - exclude_recent:
                ports.append(port)
        return ports

    def outstanding(self):
        return sum(len(port_list) for port_list in self.pending)

    def drain(self, limit=1500):
        self.scheduler = None
        if self.consumer is None:
            self.consumer = random_consumer(1.0)
        self.run_until(lambda: self.outstanding() == 0 and self.completion_hold is None, limit)
        self.run_until(lambda: not self.model.fifo and self.model.d3 is None and self.model.c2 is None
                       and self.model.c1 is None, 200)
        self.consumer = None

    # the bits that the scheduler decides on, one cycle back or more for a later scheduler
    def eligible_queues(self, among=None):
        if len(self.decided) < self.decided.maxlen or not self.decided[0][1]["elig_queue"]:
            return []
        bits = self.decided[0][0]["elig_queue"]
        candidates = among if among is not None else range(128)
        return [q for q in candidates if (bits >> q) & 1]

    def eligible_ports(self, among=None):
        if len(self.decided) < self.decided.maxlen or not self.decided[0][1]["elig_port"]:
            return []
        bits = self.decided[0][0]["elig_port"]
        candidates = among if among is not None else range(NUM_PORTS)
        return [p for p in candidates if (bits >> p) & 1]

    def record(self, port, queue, pool=None):
        if pool is None:
            pool = self.rng.randrange(POOLS)
        handle = self.handle
        self.handle = (self.handle * 1103515245 + 12345) & 0xFFFFFFFF
        return make_record(port, queue, pool, self.rng.randrange(1 << 16), handle)

    def grant(self, port, queue, pool=None, allow_break=False):
        record = self.record(port, queue, pool)
        self.forced_grant = record
        self.model.allow_break = allow_break
        outputs = self.step()
        self.model.allow_break = False
        assert outputs["grant_ready"], f"{self.name}: grant not taken at cycle {self.cycle - 1}"
        return record

    def complete(self, port, wait=True):
        self.forced_completion = port
        self.step()
        if wait:
            self.run_until(lambda: self.completion_hold is None, 200)


    # output

    def write_file(self, directory, seed):
        layout = self.layout
        digits = LINE_BITS // 4
        path = os.path.join(directory, self.name + ".hex")
        revision = f", revision {self.revision}" if self.revision >= 2 else ""
        with open(path, "w") as handle:
            if self.options:
                handle.write(f"// generated by {COMMAND} {self.options} (run {self.name}, seed {seed}); do not edit\n")
            else:
                handle.write(f"// generated by {COMMAND} (run {self.name}, seed {seed}{revision}); do not edit\n")
            handle.write("// fields, most significant first: "
                         + " ".join(f"{name}:{width}" for name, width in layout) + "\n")
            for word in self.lines:
                handle.write(f"{word:0{digits}x}\n")
        return path


# traffic policies

def random_scheduler(queues=None, ports=None, rate=1.0, pools=None):
    def choose(h):
        if h.rng.random() >= rate:
            return None
        eligible_queues = h.eligible_queues(queues)
        eligible_ports = h.eligible_ports(ports)
        if not eligible_queues or not eligible_ports:
            return None
        pool = h.rng.choice(pools) if pools else None
        return h.record(h.rng.choice(eligible_ports), h.rng.choice(eligible_queues), pool)
    return choose


def random_consumer(rate=1.0, min_age=0, ports=None):
    def choose(h):
        if h.rng.random() >= rate:
            return None
        candidates = h.pending_ports(min_age)
        if ports is not None:
            candidates = [p for p in candidates if p in ports]
        if not candidates:
            return None
        return h.rng.choice(candidates)
    return choose


def program(h, queue_limits=None, port_limits=None, pool_sizes=None):
    for port, value in (port_limits or {}).items():
        h.write(port_limit(port), value)
    for queue, value in (queue_limits or {}).items():
        h.write(queue_limit(queue), value)
    for pool, value in (pool_sizes or {}).items():
        h.write(pool_size(pool), value)


# runs

def run_workload(h):
    h.power_up()
    h.read(REG_ID, h.model.id_value)
    h.read(REG_CONFIG, 128 | (64 << 8) | (2 << 16))
    program(h, port_limits={p: 16 + (p % 8) for p in range(NUM_PORTS)},
            pool_sizes={i: 256 + i for i in range(POOLS)})
    program(h, queue_limits={q: 64 + q for q in range(8)})
    h.settle_axi()

    # traffic starts on the first queues while the rest are programmed
    h.scheduler = random_scheduler()
    h.consumer = None
    program(h, queue_limits={q: 64 + q for q in range(8, 128)})
    h.run_until(lambda: h.outstanding() >= 48, 200)
    h.consumer = random_consumer(1.0)
    h.run(40)

    # steady window, in which revision 2 sets the lock
    h.window = True
    start = h.cycle
    if h.revision >= 2:
        h.begin("lock_mid_traffic")
        h.write(REG_CFG_LOCK, h.lock_data)
        h.read(REG_CFG_LOCK, h.lock_data)
    h.settle_axi()
    for q in range(128):
        h.read(queue_count(q))
    h.settle_axi()
    h.run_until(lambda: h.cycle - start >= 1200, 1300)
    h.window = False
    assert h.window_grants == h.window_cycles, (h.window_grants, h.window_cycles)
    assert h.window_completions == h.window_cycles, (h.window_completions, h.window_cycles)
    h.settle_axi()
    if h.revision >= 2:
        h.end()

    h.drain()
    h.run(12)
    for q in range(0, 128, 9):
        h.read(queue_count(q), 0)
    for i in range(POOLS):
        h.read(pool_credit(i), 0)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.run(4)


def start_traffic(h, queues, ports, pools=None, rate=1.0, complete_rate=1.0, min_age=0):
    h.scheduler = random_scheduler(queues, ports, rate, pools)
    h.consumer = random_consumer(complete_rate, min_age)


# core_rst_n is held low for `low` cycles, placed so that the first cycle after the reset has the
# given parity, and hook(cycle, first) runs before every step until `after` cycles past the reset
def pulse_core_reset(h, low, parity, hook=None, after=0):
    while (h.cycle + low + 4) & 1 != parity:
        h.step()
    start = h.cycle
    first = start + low + 4
    h.drive["core_rst_n"] = 0
    for cycle in range(start, first + after):
        if cycle == start + low:
            h.drive["core_rst_n"] = 1
        if hook is not None:
            hook(cycle, first)
        assert bool(h.model.core_reset) == (start + 4 <= cycle < first), (cycle, start, first)
        h.step()
    return first


def run_core_reset(h):
    h.power_up()
    program(h, port_limits={p: 16 for p in range(16)}, queue_limits={q: 12 for q in range(32)},
            pool_sizes={i: 64 for i in range(POOLS)})
    h.settle_axi()
    start_traffic(h, range(32), range(16), min_age=6)
    h.run(120)

    # A write response held across the reset, and a read sampled inside it. The write data stays in
    # the slave through the reset, and its set upper bits must not reach any register.
    h.bready = lambda h: 0
    h.write(queue_limit(3), 0x7FF)
    h.run_until(lambda: h.model.bvalid, 40)
    h.to_phase(0)
    h.read(queue_limit(0), 0, concurrent=True, resp=SLVERR)
    h.run_until(lambda: h.model.ar_full, 20)
    h.drive["core_rst_n"] = 0
    h.run(4)
    assert h.model.core_reset
    h.bready = lambda h: 1
    h.run_until(lambda: not h.axi_busy(), 40)

    # the scheduler keeps presenting while grant_ready is low
    h.scheduler = None
    h.consumer = None
    held = h.record(2, 3)
    while h.cycle & 1:
        h.step(grant_valid=1, grant_data=held, cpl_valid=1, cpl_port=2)
    h.run(2)

    # the next write and read wait at the pins for the end of the reset
    h.write(queue_limit(4), 10)
    h.read(queue_limit(4), 10, concurrent=True)
    h.run(1)
    h.drive["core_rst_n"] = 1
    for _ in range(4):
        assert not h.model.core_run
        h.step(grant_valid=1, grant_data=held)
    assert h.model.core_run and (h.cycle & 1) == 1, (h.model.core_run, h.cycle)
    assert h.drive["s_axi_awvalid"] and h.drive["s_axi_arvalid"]

    # first cycle after the reset: a grant (all limits are zero again). It ends a cfg cycle that
    # began in the reset, so the address handshakes wait for the end of the next cfg cycle.
    first = h.cycle
    h.model.allow_break = True
    h.step(grant_valid=1, grant_data=held)
    h.model.allow_break = False
    assert not h.model.aw_full and not h.model.ar_full
    h.run(2)
    assert h.taken_at["aw"] == h.taken_at["w"] == h.taken_at["ar"] == first + 2, (h.taken_at, first)
    h.settle_axi()
    h.read(REG_ERR_STATUS, ERR_INELIG_QUEUE | ERR_INELIG_PORT)
    h.read(queue_count(3), 1)
    h.read(port_count(2), 1)
    h.read(queue_limit(3), 0)
    for i in range(POOLS):
        h.read(pool_size(i), 0)
    h.read(REG_DROP_LOG, 0)
    h.settle_axi()

    # traffic again after programming
    program(h, port_limits={p: 16 for p in range(16)}, queue_limits={q: 12 for q in range(32)},
            pool_sizes={i: 64 for i in range(POOLS)})
    h.settle_axi()
    start_traffic(h, range(32), range(16), min_age=4)
    h.run(200)

    # a two-cycle reset in mid-traffic, ending where a cfg cycle begins: a write and a read
    # offered during it are taken at the end of the second cycle after it
    def offer(cycle, first):
        if cycle == first - 2:
            h.write(queue_limit(5), 11)
            h.read(queue_limit(5), 11, concurrent=True)
    h.to_phase(0)
    first = pulse_core_reset(h, 2, 0, offer)
    assert h.axi_busy() and not h.model.aw_full
    h.run(2)
    assert h.taken_at["aw"] == h.taken_at["ar"] == first + 1, (h.taken_at, first)
    h.drain()
    h.settle_axi()
    h.read(queue_count(3), 0)
    h.read(port_count(2), 0)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()

    # a one-cycle reset in mid-traffic: limits and counts are cleared, and no eligibility bit may
    # show its old value in the first cycle after the reset
    program(h, port_limits={p: 16 for p in range(16)}, queue_limits={q: 12 for q in range(32)},
            pool_sizes={i: 64 for i in range(POOLS)})
    h.settle_axi()
    start_traffic(h, range(32), range(16), min_age=4)
    h.run(150)
    h.to_phase(0)
    pulse_core_reset(h, 1, 1)
    h.drain()
    h.settle_axi()
    h.write(REG_ERR_STATUS, 0x1FF)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()

    # an access held behind a response whose ready is low starts (its E1) at a chosen edge around the
    # end of a reset. A write takes effect only if the core runs in the cycles that end at E1 and M1,
    # and a read returns its value only if the core runs from E1 to M2. Otherwise the answer is SLVERR.
    for kind, parity, offset in (("read", 0, -1), ("read", 1, 0), ("write", 0, -1), ("write", 1, 0), ("write", 0, 1)):
        h.to_phase(0)
        if kind == "read":
            h.bready = lambda h: 0
            h.write(pool_size(1), 5)
            h.run_until(lambda: h.model.bvalid, 40)
            h.read(REG_ID, h.model.id_value if offset >= 0 else 0, concurrent=True, resp=OKAY if offset >= 0 else SLVERR)
            h.run_until(lambda: h.model.ar_full, 20)
        else:
            h.rready = lambda h: 0
            h.read(REG_CONFIG)
            h.run_until(lambda: h.model.rvalid, 40)
            h.write(queue_limit(21), 7, concurrent=True, resp=OKAY if offset >= 0 else SLVERR)
            h.run_until(lambda: h.model.aw_full and h.model.w_full, 20)

        def release(cycle, first):
            edge = first + offset
            assert edge & 1
            if cycle == edge - 3:
                h.bready = lambda h: 1
                h.rready = lambda h: 1
            if cycle == edge + 1:
                assert h.model.state == (RD1 if kind == "read" else WR1), (cycle, first, h.model.state)
        pulse_core_reset(h, 5, parity, release, after=offset + 2)
        h.settle_axi()
        if kind == "write":
            h.read(queue_limit(21), 7 if offset >= 0 else 0)
            h.write(queue_limit(21), 0)
            h.settle_axi()
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.run(4)

    # core resets begun in each cycle of an access
    part_axi_reset(h)
    if h.revision >= 2:
        part_lock_core_reset(h)
    if h.revision >= 3:
        part_return_core_reset(h)
    if h.return_bound:
        part_bound_core_reset(h)


def run_cfg_reset(h):
    h.power_up()
    program(h, port_limits={p: 16 for p in range(16)}, queue_limits={q: 20 for q in range(32)},
            pool_sizes={i: 80 for i in range(POOLS)})
    h.settle_axi()
    start_traffic(h, range(32), range(16), min_age=8)
    h.run(100)

    def cfg_reset(cycles):
        h.to_phase(0)
        h.drive["cfg_rst_n"] = 0
        h.axi_hold = True
        h.run_until(lambda: h.model.cfg_reset, 20)
        h.run(cycles)
        h.drive["cfg_rst_n"] = 1
        h.write_current = None
        h.read_current = None
        h.run_until(lambda: h.model.cfg_reset == 0, 20)
        assert (h.cycle & 1) == 0
        h.axi_hold = False

    # an address taken without its data, and a read response left waiting
    h.to_phase(0)
    h.write(queue_limit(5), 3, w_delay=100)
    h.rready = lambda h: 0
    h.read(queue_limit(6), 20, concurrent=True)
    h.run_until(lambda: h.model.aw_full and h.model.rvalid, 60)
    h.run(6)
    h.write_ops.clear()
    h.read_ops.clear()
    cfg_reset(30)
    h.rready = lambda h: 1

    # first cycle after the reset ends: the next access is presented at once
    h.write(queue_limit(7), 17)
    h.read(queue_limit(5), 20, concurrent=True)
    h.step()
    assert h.drive["s_axi_awvalid"] and h.drive["s_axi_arvalid"]
    h.settle_axi()
    h.read(queue_limit(7), 17)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()

    # a write already performed when its response is dropped
    h.bready = lambda h: 0
    h.write(queue_limit(8), 4)
    h.run_until(lambda: h.model.bvalid, 40)
    h.run(4)
    cfg_reset(12)
    h.bready = lambda h: 1
    h.read(queue_limit(8), 4)
    h.read(REG_CONFIG)
    h.settle_axi()

    h.run(60)
    h.drain()
    for q in range(0, 32, 3):
        h.read(queue_count(q), 0)
    h.settle_axi()
    h.run(4)
    if h.revision >= 2:
        part_lock_cfg_reset(h, cfg_reset)
    if h.return_bound:
        part_bound_cfg_reset(h, cfg_reset)


# events are made one at a time and an 8-bit log count is read at points that set and clear every
# bit, past 128 and at saturation
LOG_STOPS = (1, 2, 3, 5, 8, 16, 31, 64, 127, 128, 129, 170, 213, 254, 255)


def log_counts(h, address, event, total):
    made = 0
    for stop in LOG_STOPS + (total,):
        while made < stop:
            event(made)
            made += 1
        h.run(4)
        h.read(address, lambda value, count=min(made, 255): value & 0xFF == count)
        h.settle_axi()


def run_grant_errors(h):
    h.power_up()
    program(h, pool_sizes={i: 400 for i in range(POOLS)})
    h.settle_axi()

    # before any limit is written, a grant to each queue sets both ERR_STATUS bits, and so does one
    # to each port twice over
    both = ERR_INELIG_QUEUE | ERR_INELIG_PORT
    h.consumer = random_consumer(1.0)
    clear = None
    for queue in range(128):
        h.run_until(lambda: clear is None or clear.response is not None, 40)
        h.grant(queue % NUM_PORTS, queue, allow_break=True)
        h.read(REG_ERR_STATUS, both)
        clear = h.write(REG_ERR_STATUS, both)
    h.settle_axi()
    h.drain()

    program(h, port_limits={p: 6 for p in range(8)}, queue_limits={q: 10 for q in range(16)})
    h.settle_axi()
    h.run(4)

    # grants on low bits
    h.grant(1, 40, pool=2, allow_break=True)
    h.run(3)
    h.grant(20, 2, pool=3, allow_break=True)
    h.run(3)
    h.read(REG_ERR_STATUS, ERR_INELIG_QUEUE | ERR_INELIG_PORT)
    h.read(queue_count(40), 1)
    h.read(port_count(20), 1)
    h.settle_axi()

    # write-one-to-clear, byte by byte
    h.write(REG_ERR_STATUS, 0x1, strobe=0x1)
    h.read(REG_ERR_STATUS, ERR_INELIG_PORT)
    h.write(REG_ERR_STATUS, 0x2, strobe=0x2)
    h.read(REG_ERR_STATUS, ERR_INELIG_PORT)
    h.write(REG_ERR_STATUS, 0xFFFFFFFF)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.complete(1)
    h.complete(20)
    h.run(8)
    h.read(queue_count(40), 0)
    h.read(port_count(20), 0)
    h.settle_axi()

    # back-to-back grants at a limit of 3. The third is taken as both bits fall, on bits that the
    # scheduler saw high, and flags nothing.
    h.write(queue_limit(60), 3)
    h.write(port_limit(12), 3)
    h.settle_axi()
    h.run(4)
    for i in range(3):
        assert h.eligible_queues([60]) and h.eligible_ports([12])
        h.grant(12, 60, pool=4)
    assert h.model.stats["grant as its bit falls"] == 1
    h.run(3)
    h.read(REG_ERR_STATUS, 0)
    h.read(queue_count(60), 3)
    h.read(port_count(12), 3)
    h.settle_axi()

    # the next grant comes on bits that were low, and sets both
    assert not h.eligible_queues([60]) and not h.eligible_ports([12])
    h.grant(12, 60, pool=4, allow_break=True)
    h.run(3)
    h.read(REG_ERR_STATUS, ERR_INELIG_QUEUE | ERR_INELIG_PORT)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()

    # a grant in the first cycle in which the bits show high again was decided on low bits
    for i in range(3):
        h.complete(12, wait=False)
    h.run_until(lambda: (h.model.outputs()["elig_queue"] >> 60) & 1, 40)
    assert (h.model.outputs()["elig_port"] >> 12) & 1 and not h.eligible_queues([60])
    h.grant(12, 60, pool=4, allow_break=True)
    assert h.model.stats["grant as its bit rises"] == 1
    h.run(3)
    h.read(REG_ERR_STATUS, ERR_INELIG_QUEUE | ERR_INELIG_PORT)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.settle_axi()
    h.complete(12)
    h.complete(12)
    h.run(8)
    h.read(queue_count(60), 0)
    h.read(port_count(12), 0)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()

    # a full port after the contract is broken: sixteen stored, the rest dropped, with DROP_LOG
    # read on the way to saturation
    for i in range(16):
        h.grant(30, 41, pool=5, allow_break=True)

    def drop(number):
        h.grant(30, (number * 37) % 128, pool=number % 8, allow_break=True)
    log_counts(h, REG_DROP_LOG, drop, 261)
    h.grant(30, 42, pool=6, allow_break=True)
    h.run(4)
    h.read(port_count(30), 16)
    h.read(queue_count(41), 16)
    h.read(queue_count(42), 0)
    h.read(REG_DROP_LOG, 255 | (42 << 8) | (6 << 16) | (30 << 24))
    h.read(REG_ERR_STATUS, ERR_INELIG_QUEUE | ERR_INELIG_PORT | ERR_DROP)
    h.settle_axi()
    for i in range(16):
        h.complete(30, wait=False)
    h.run_until(lambda: h.completion_hold is None, 50)
    h.run(8)
    h.read(port_count(30), 0)
    h.read(queue_count(41), 0)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.settle_axi()

    # completions to empty ports until the count saturates, with EMPTY_LOG read on the way
    log_counts(h, REG_EMPTY_LOG, lambda number: h.complete((number * 23) % NUM_PORTS), 258)
    h.complete(51)
    h.run(6)
    h.read(REG_EMPTY_LOG, 255 | (51 << 8))
    h.read(REG_ERR_STATUS, ERR_EMPTY)
    h.write(REG_ERR_STATUS, ERR_EMPTY)
    h.settle_axi()

    # a grant and a completion for one empty port in the same cycle: completion first
    h.run(2)
    h.forced_completion = 3
    h.grant(3, 4, pool=1)
    assert h.completion_hold is None
    h.run(6)
    h.read(REG_EMPTY_LOG, 255 | (3 << 8))
    h.read(port_count(3), 1)
    h.read(REG_ERR_STATUS, ERR_EMPTY)
    h.settle_axi()
    h.complete(3)
    h.run(8)
    h.read(port_count(3), 0)
    h.read(queue_count(4), 0)

    # ordinary traffic still flows
    h.settle_axi()
    start_traffic(h, range(16), range(8), min_age=3)
    h.run(150)
    h.drain()
    h.read(REG_DROP_LOG, 255 | (42 << 8) | (6 << 16) | (30 << 24))
    h.read(REG_ERR_STATUS, ERR_EMPTY)
    h.settle_axi()
    h.run(4)

    # releases around entries with double errors
    part_double_error(h)
    if h.revision >= 3:
        part_recover(h, "recover_limit_one", 13, 9, 1)
        part_recover(h, "recover_locked", 77, 40, 1, lock=True)
    if h.return_bound:
        part_bound_limit_one(h, "bound_limit_one", 45, 20, 1)


def inject(h, mask):
    h.write(REG_INJECT_LO, mask & 0xFFFFFFFF)
    h.write(REG_INJECT_HI, mask >> 32)
    h.write(REG_INJECT_ARM, 1)
    h.settle_axi()


def run_ecc_errors(h):
    h.power_up()
    program(h, port_limits={p: 16 for p in list(range(16)) + [33]}, queue_limits={q: 50 for q in range(16)},
            pool_sizes={i: 100 for i in range(7)})
    h.write(pool_size(7), 2)
    h.settle_axi()
    h.run(4)

    port = 9
    corrected = 0
    doubles = 0
    parities = 0
    cases = [("single", [bit]) for bit in range(48, 63)]
    cases += [
        ("double", [51, 55]), ("double", [52, 48]), ("double", [59, 60]), ("double", [57, 62]),
        ("double", [50, 58]), ("double", [48, 49, 52]),
        ("parity", [40]), ("parity", [3]), ("parity", [31]), ("parity", [63]),
        ("single parity", [50, 10]), ("double parity", [51, 52, 33]),
    ]
    for number, (kind, bits) in enumerate(cases):
        mask = 0
        for bit in bits:
            mask |= 1 << bit
        queue = number % 16
        pool = number % 7

        # a few older entries first, so the entry index moves
        for i in range(number % 3):
            h.grant(port, 15, pool=0)
        for i in range(number % 3):
            h.complete(port)
        inject(h, mask)
        if number % 4 == 0:
            h.read(REG_INJECT_ARM, 1)
            h.settle_axi()
        credit_before = h.credits[pool]

        # alternate between the bypass and the macro read
        h.grant(port, queue, pool=pool)
        if number % 2:
            h.run(4)
        h.complete(port)
        h.run(10)
        if "single" in kind:
            corrected += 1
        if "double" in kind:
            doubles += 1
            h.read(queue_count(queue), 1)
            h.read(REG_ECC_LOG, lambda value, d=doubles: (value >> 8) & 0xFF == d and (value >> 16) & 0x3F == port)
            assert h.credits[pool] == credit_before
        if "parity" in kind:
            parities += 1
            h.read(REG_PARITY_LOG, lambda value, p=parities: value & 0xFF == p)
        if number % 4 == 3:
            h.read(REG_INJECT_ARM, 0)
            h.read(port_count(port), 0)
            h.read(REG_ECC_LOG, lambda value, c=corrected, d=doubles: value & 0xFFFF == c | (d << 8))
        h.settle_axi()

    h.read(REG_ERR_STATUS, ERR_SINGLE | ERR_DOUBLE | ERR_PARITY)
    h.read(REG_INJECT_LO)
    h.read(REG_INJECT_HI)
    h.settle_axi()

    # a double error in the bypassed word of another port and entry
    inject(h, (1 << 54) | (1 << 56))
    for i in range(5):
        h.grant(33, 2, pool=1)
    h.complete(33)
    h.complete(33)
    h.complete(33)
    h.complete(33)
    h.complete(33)
    h.run(10)
    h.read(REG_ECC_LOG, lambda value: (value >> 16) & 0x3F == 33 and (value >> 24) & 0xF == 0)
    h.read(REG_PARITY_LOG)
    h.settle_axi()

    # pool overflow: size 2 with credit_ready low takes two returns and drops the third
    h.credit_ready = lambda h: 0
    h.run(4)
    for i in range(3):
        h.grant(4, 6, pool=7)
    for i in range(3):
        h.complete(4)
    h.run(8)
    h.read(pool_credit(7), 2)
    h.read(REG_OVERFLOW_LOG, 1 | (7 << 8))
    h.read(REG_ERR_STATUS, ERR_SINGLE | ERR_DOUBLE | ERR_PARITY | ERR_OVERFLOW)

    # clears whose bits lie in bytes without a strobe change nothing
    h.write(REG_ERR_STATUS, ERR_OVERFLOW, strobe=0x1)
    h.write(REG_ERR_STATUS, 0xFF, strobe=0x2)
    h.read(REG_ERR_STATUS, ERR_SINGLE | ERR_DOUBLE | ERR_PARITY | ERR_OVERFLOW)
    h.settle_axi()
    h.credit_ready = lambda h: 1
    h.run(6)
    h.read(pool_credit(7), 0)

    # a pool of size zero drops every return until the log count saturates
    h.write(pool_size(6), 0)
    h.settle_axi()
    start_traffic(h, range(16), range(16), pools=[6], min_age=2)
    while h.model.overflow_log[0] < 255:
        if not h.read_ops and h.read_current is None:
            h.read(REG_OVERFLOW_LOG)
        h.step()
    h.run(20)
    h.drain()
    h.read(REG_OVERFLOW_LOG, 255 | (6 << 8))
    h.read(pool_credit(6), 0)
    h.settle_axi()

    # ECC_LOG and PARITY_LOG counts saturate. The mask is kept, so each INJECT_ARM write arms one
    # stored grant, and 260 events would wrap any of the counts.
    program(h, queue_limits={q: 100 for q in range(16, 32)})
    h.settle_axi()
    for mask, kind in (((1 << 50) | (1 << 10), "single"), ((1 << 51) | (1 << 55), "double")):
        h.write(REG_INJECT_LO, mask & 0xFFFFFFFF)
        h.write(REG_INJECT_HI, mask >> 32)
        h.settle_axi()
        goal = h.model.stats[kind] + 260
        next_read = h.model.stats[kind] + 40
        start_traffic(h, range(16, 32), range(16), pools=range(6), min_age=2)
        while h.model.stats[kind] < goal:
            if h.model.stats[kind] >= next_read:
                h.read(REG_ECC_LOG)
                h.read(REG_PARITY_LOG)
                next_read += 40
            if not h.write_ops:
                h.write(REG_INJECT_ARM, 1)
            h.step()
        h.drain()
    assert h.model.stats["parity"] >= 260
    h.read(REG_ECC_LOG, lambda value: value & 0xFFFF == 0xFFFF)
    h.read(REG_PARITY_LOG, lambda value: value & 0xFF == 0xFF)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.run(4)
    if h.revision >= 2:
        part_lock_injection(h)


def sweep_queue(h, queue, limit, ports, fillers):
    def port():
        return h.rng.choice(h.eligible_ports(ports))

    def idle():
        return h.model.queue_count[queue] == 0 and not h.model._queue_pending(queue)

    # filled to four below the limit with nothing in flight
    h.run_until(lambda: idle() and h.eligible_queues([queue]) and h.eligible_ports(ports), 300)
    for _ in range(limit - 4):
        h.run_until(lambda: h.eligible_queues([queue]) and h.eligible_ports(ports), 20)
        h.grant(port(), queue)
    h.run_until(lambda: h.model.queue_count[queue] == limit - 4 and h.eligible_ports(ports), 20)

    # Two grants back to back, a grant to another queue while the headroom is two, then two grants
    # as the bit falls. This passes every arm of the eligibility compare once with its bit high and
    # once with it low.
    for slot in ("queue", "queue", None, "other", "queue", "queue"):
        if slot == "queue":
            assert h.eligible_queues([queue]) and h.eligible_ports(ports), (queue, h.cycle)
            h.grant(port(), queue)
        elif slot == "other":
            others = [q for q in h.eligible_queues() if q != queue]
            preferred = [q for q in others if q in fillers]
            assert others and h.eligible_ports(ports), (queue, h.cycle)
            h.grant(port(), h.rng.choice(preferred or others))
        else:
            h.step()
    h.run(2)
    assert h.model.queue_count[queue] == limit and not h.eligible_queues([queue]), queue


# Each pair takes a grant, a completion in the next cycle and a second grant two cycles later, whose
# increment lands with the completion's decrement. The pairs start every second cycle.
def merged_updates(h, pairs):
    h.scheduler = None
    h.consumer = None
    grants = {}
    completions = {}
    for number, (port, queue) in enumerate(pairs):
        grants[2 * number] = grants[2 * number + 3] = (port, queue)
        completions[2 * number + 1] = completions[2 * number + 4] = port
    merged = h.model.stats.get("queue inc and dec merged", 0)
    for slot in range(2 * len(pairs) + 4):
        h.forced_completion = completions.get(slot)
        if slot in grants:
            h.grant(*grants[slot])
        else:
            h.step()
        assert h.completion_hold is None, h.cycle
    h.run(4)
    assert h.model.stats["queue inc and dec merged"] - merged == len(pairs)
    assert not any(h.pending)


def sweep_queue_limit(queue):
    return 4 + (queue * 5) % 8


# Check bits 0 to 2 flipped decode as a single error at position 7, so the queue field is read back
# with bit 0 inverted while the stored data is intact.
WRAP_MASK = (1 << 58) | (1 << 59) | (1 << 60)


# Each armed grant to a queue decrements its partner, the queue with bit 0 inverted. Granting the
# one first and then the other takes the other's count from 0 to 2047 and back, and the second
# round does the same for the first.
def wrap_counts(h, ports):
    h.scheduler = None
    h.model.allow_wrap = True
    h.write(REG_INJECT_LO, 0)
    h.write(REG_INJECT_HI, WRAP_MASK >> 32)
    h.settle_axi()
    wrapped = h.model.stats.get("queue count wrapped", 0)
    for order in (0, 1):
        h.consumer = random_consumer(1.0)
        for pair in range(64):
            first = 2 * pair + order
            second = first ^ 1
            for queue in (first, second):
                h.write(REG_INJECT_ARM, 1)
                h.run_until(lambda: h.model.inject_arm and h.eligible_ports(ports), 40)
                if queue == first:
                    h.run_until(lambda: h.eligible_queues([queue]), 40)
                else:
                    h.run_until(lambda: h.model.queue_count[queue] == COUNT_MASK, 40)
                h.grant(h.rng.choice(h.eligible_ports(ports)), queue, allow_break=queue == second)
                h.step()
                assert not h.model.inject_arm
        h.settle_axi()
        h.drain()
    assert h.model.stats["queue count wrapped"] - wrapped == 256
    assert not any(h.model.queue_count)
    h.model.allow_wrap = False
    h.write(REG_INJECT_HI, 0)
    h.read(REG_ECC_LOG, lambda value: value & 0xFF == 0xFF)
    h.read(REG_ERR_STATUS, ERR_INELIG_QUEUE | ERR_SINGLE)
    h.write(REG_ERR_STATUS, ERR_INELIG_QUEUE | ERR_SINGLE)
    h.settle_axi()


# From revision 3 on the partner's count stays at 0 instead. The second queue of each pair is then
# granted on its high bit, and its completion takes the first one's place, so its own place is left
# and software returns it. With the bound no double error awaits those returns, so they are refused,
# the places stay taken through the second round and a core reset clears them.
def strand_counts(h, ports):
    h.scheduler = None
    h.write(REG_INJECT_LO, 0)
    h.write(REG_INJECT_HI, WRAP_MASK >> 32)
    h.settle_axi()
    held = stat(h, "queue decrement at 0 held")
    for order in (0, 1):
        h.consumer = random_consumer(1.0)
        for pair in range(64):
            first = 2 * pair + order
            for queue in (first, first ^ 1):
                before = stat(h, "queue decrement at 0 held")
                h.write(REG_INJECT_ARM, 1)
                h.run_until(lambda: h.model.inject_arm and h.eligible_ports(ports) and h.eligible_queues([queue]), 40)
                h.grant(h.rng.choice(h.eligible_ports(ports)), queue)
                h.step()
                assert not h.model.inject_arm
                if queue == first:
                    h.run_until(lambda: stat(h, "queue decrement at 0 held") > before, 40)
        h.settle_axi()
        h.drain()
        stranded = [int(q & 1 != order or (h.return_bound and order == 1)) for q in range(128)]
        assert h.model.queue_count == stranded
        for pair in range(64):
            h.write(REG_QUEUE_RETURN, (2 * pair + order) ^ 1, resp=SLVERR if h.return_bound else OKAY)
        h.settle_axi()
        h.run(6)
        assert h.model.queue_count == (stranded if h.return_bound else [0] * 128)
    assert stat(h, "queue decrement at 0 held") - held == 128
    h.write(REG_INJECT_HI, 0)
    h.read(REG_ECC_LOG, lambda value: value & 0xFF == 0xFF)
    h.read(REG_ERR_STATUS, ERR_SINGLE)
    h.write(REG_ERR_STATUS, ERR_SINGLE)
    h.settle_axi()
    if h.return_bound:
        h.to_phase(0)
        pulse_core_reset(h, 2, 0)
        assert not any(h.model.queue_count)


def run_queue_sweep(h):
    h.power_up()
    traffic_ports = list(range(56, 64))
    program(h, port_limits={p: 16 for p in traffic_ports}, pool_sizes={i: 2047 for i in range(POOLS)})

    # Each limit is written in full and then again with set upper bits and the low byte strobe only.
    # Queue 127 is written first and serves as the other queue while no swept queue is eligible.
    def write_limit(queue):
        h.write(queue_limit(queue), 0x5A5A0000 | sweep_queue_limit(queue))
        return h.write(queue_limit(queue), 0x5A5A5700 | sweep_queue_limit(queue), strobe=0x1)

    limit_writes = {q: write_limit(q) for q in (127, 0)}
    h.settle_axi()
    h.consumer = random_consumer(1.0, min_age=32)
    for queue in range(128):
        if queue + 1 < 127:
            limit_writes[queue + 1] = write_limit(queue + 1)
        h.run_until(lambda: limit_writes[queue].response is not None, 300)
        sweep_queue(h, queue, sweep_queue_limit(queue), traffic_ports, list(range(queue)) + [127])
    h.settle_axi()
    h.drain()

    # every queue count incremented and decremented in one cycle
    merged_updates(h, [(traffic_ports[q % 8], q) for q in range(128)])

    # miscorrected queue fields, which take every count through 2047 up to revision 2
    if h.revision >= 3:
        strand_counts(h, traffic_ports)
    else:
        wrap_counts(h, traffic_ports)
    for q in range(0, 128, 7):
        h.read(queue_count(q), 0)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.run(4)


def run_limits(h):
    h.power_up()
    program(h, port_limits={p: 16 for p in range(16)}, queue_limits={q: 30 for q in range(8)},
            pool_sizes={i: 300 for i in range(POOLS)})
    h.settle_axi()

    # counts build up, then the limits move under the traffic
    start_traffic(h, range(8), range(16), complete_rate=0.7, min_age=25)
    h.run(80)

    def count_of(queue):
        return h.model.queue_count[queue]

    h.write(queue_limit(2), 3)
    h.settle_axi()
    assert count_of(2) > 3, count_of(2)
    h.read(queue_count(2))
    h.run(40)
    h.write(queue_limit(2), 0)
    h.write(queue_limit(3), 1)
    h.write(port_limit(1), 2)
    h.settle_axi()
    h.run(120)
    h.read(queue_count(2))
    h.read(queue_count(3))
    h.read(port_count(1))
    h.write(port_limit(1), 0)
    h.write(port_limit(2), 1)
    h.write(queue_limit(4), 2)
    h.settle_axi()
    h.run_until(lambda: count_of(2) == 0 and count_of(3) == 0 and h.model.port_count[1] == 0
                and h.model.port_count[2] == 0, 600)
    h.run(40)

    # limits of 0 and 1 keep the bits low under load, 2 allows one at a time
    h.read(queue_count(4))
    h.write(queue_limit(2), 30)
    h.write(port_limit(1), 40)
    h.write(port_limit(2), 3)
    h.write(queue_limit(3), 2)
    h.settle_axi()
    h.run(150)
    h.drain()
    h.run(4)

    # every port limit written and read back, each bit opposite to its value in the bypass run
    for p in range(NUM_PORTS):
        h.write(port_limit(p), ~sweep_port_limit(p) & 0x7FF)
    for p in range(NUM_PORTS):
        h.read(port_limit(p), ~sweep_port_limit(p) & 0x7FF)
    h.settle_axi()
    for p in range(NUM_PORTS):
        h.read(port_count(p), 0)
    h.settle_axi()
    h.run(4)

    # queues and ports with one place
    part_limit_one(h)


def run_back_to_back(h):
    h.power_up()
    program(h, port_limits={p: 16 for p in range(16)}, pool_sizes={i: 200 for i in range(POOLS)})
    h.settle_axi()

    def one_queue(queue, ports):
        def choose(h):
            if not h.eligible_queues([queue]):
                return None
            eligible_ports = h.eligible_ports(ports)
            if not eligible_ports:
                return None
            return h.record(h.rng.choice(eligible_ports), queue)
        return choose

    def one_port(port, queues):
        def choose(h):
            if not h.eligible_ports([port]):
                return None
            eligible_queues = h.eligible_queues(queues)
            if not eligible_queues:
                return None
            return h.record(port, h.rng.choice(eligible_queues))
        return choose

    # one queue granted back to back fills to its limit
    for queue, limit in ((10, 2), (11, 3), (12, 4), (13, 7), (14, 1), (15, 0)):
        h.write(queue_limit(queue), limit)
        h.settle_axi()
        h.scheduler = one_queue(queue, range(16))
        h.consumer = None
        h.run(20)
        assert h.model.queue_count[queue] == limit
        h.read(queue_count(queue), limit)
        h.settle_axi()
        h.drain()

    # sparse grants take the last place too
    h.scheduler = None
    h.consumer = None
    h.write(queue_limit(13), 7)
    h.settle_axi()
    for i in range(20):
        if h.eligible_queues([13]):
            h.grant(i % 16, 13)
        h.run(3)
    assert h.model.queue_count[13] == 7, h.model.queue_count[13]
    h.drain()

    # one port granted back to back fills to the lower of its limit and 16
    for port, limit in ((5, 16), (6, 9), (7, 40), (8, 2)):
        h.write(port_limit(port), limit)
        for q in range(20, 40):
            h.write(queue_limit(q), 100)
        h.settle_axi()
        h.scheduler = one_port(port, range(20, 40))
        h.consumer = None
        h.run(30)
        assert h.model.port_count[port] == min(limit, 16), (port, h.model.port_count[port])
        h.read(port_count(port), min(limit, 16))
        h.settle_axi()
        h.drain()

    # a queue and a port both at their limits, with completions freeing room
    h.write(queue_limit(50), 5)
    h.write(port_limit(9), 5)
    h.settle_axi()
    h.scheduler = one_queue(50, [9])
    h.consumer = None
    h.run(20)
    assert h.model.queue_count[50] == 5 and h.model.port_count[9] == 5
    h.consumer = random_consumer(0.3)
    h.run(200)
    h.drain()
    h.read(queue_count(50), 0)

    # every grant above was legal, the last ones at a limit taken as their bits fell
    assert h.model.stats["grant as its bit falls"] >= 10, h.model.stats
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()

    # Every queue at a limit of 1 takes one grant whose entry has a double error. The decrement is
    # skipped, so the count stays at 1 and the bit stays low.
    h.scheduler = None
    h.consumer = random_consumer(1.0)
    double = (1 << 51) | (1 << 55)
    h.write(REG_INJECT_LO, double & 0xFFFFFFFF)
    h.write(REG_INJECT_HI, double >> 32)
    h.settle_axi()
    for queue in range(128):
        h.write(queue_limit(queue), 1)
        h.write(REG_INJECT_ARM, 1)
        h.run_until(lambda: h.model.inject_arm and h.eligible_queues([queue]) and h.eligible_ports(range(16)),
                    40)
        h.grant(h.rng.choice(h.eligible_ports(range(16))), queue)
        h.step()
        assert not h.model.inject_arm
    h.settle_axi()
    h.drain()
    h.run(4)
    assert h.model.queue_count == [1] * 128 and not h.eligible_queues()
    h.read(REG_ECC_LOG, lambda value: (value >> 8) & 0xFF == 128)
    h.read(REG_ERR_STATUS, ERR_DOUBLE)
    h.write(REG_ERR_STATUS, ERR_DOUBLE)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.run(4)
    if h.revision >= 3:
        part_return_every_queue(h)


# ports below 16 stop at their limit, and every eighth port is capped by its 16 entries
def sweep_port_limit(port):
    return 16 + 3 * port if port % 8 == 7 else 12 + port % 5


def sweep_ports(h, queues):
    caps = {p: min(sweep_port_limit(p), ENTRIES) for p in range(NUM_PORTS)}
    h.scheduler = None
    h.consumer = None
    h.release_ready = lambda h: 1

    def queue():
        eligible = h.eligible_queues(queues)
        assert eligible, h.cycle
        return min(eligible, key=lambda q: h.model.queue_count[q])

    def ready(port):
        return h.eligible_ports([port]) and h.eligible_queues(queues)

    # every list filled to four below its cap, one port after another
    for round_number in range(max(caps.values()) - 4):
        for port in range(NUM_PORTS):
            if round_number < caps[port] - 4:
                h.run_until(lambda: ready(port), 20)
                h.grant(port, queue())
    h.run(3)

    # Ports in pairs: two grants back to back, two to the partner while the headroom is three and
    # two, then two more as the bit falls. The partner does the same two cycles later.
    for first in range(0, NUM_PORTS, 2):
        assert h.model.port_count[first] == caps[first] - 4
        assert h.model.port_count[first + 1] == caps[first + 1] - 4
        for port in (first, first, first + 1, first + 1, first, first, first + 1, first + 1):
            assert ready(port), (port, h.cycle)
            h.grant(port, queue())
    h.run(3)
    assert h.model.port_count == [caps[p] for p in range(NUM_PORTS)]
    assert not h.eligible_ports()

    # every list filled to 16 entries past its limit, and the next grant dropped
    for port in range(NUM_PORTS):
        while len(h.pending[port]) < ENTRIES:
            h.grant(port, queue(), allow_break=True)
        h.grant(port, queue(), allow_break=True)
    h.run(3)
    h.read(REG_DROP_LOG, lambda value: value & 0xFF == NUM_PORTS)
    h.read(REG_ERR_STATUS, ERR_INELIG_PORT | ERR_DROP)
    h.write(REG_ERR_STATUS, ERR_INELIG_PORT | ERR_DROP)
    h.settle_axi()

    # A grant and a completion for one port in the same cycle and a completion in the next. The
    # newest entry is the head only when the list held one entry, and only then may the second
    # completion take it from the write register. A full list takes the grant on a low bit.
    for port in range(NUM_PORTS):
        for occupancy in (ENTRIES, 9, 5, 3, 1):
            full = occupancy == ENTRIES
            while len(h.pending[port]) > occupancy:
                h.complete(port)
            h.run_until(lambda: (full or ready(port)) and h.eligible_queues(queues)
                        and h.model.outputs()["cpl_ready"], 40)
            h.forced_completion = port
            h.grant(port, queue(), allow_break=full)
            assert h.completion_hold is None, (port, h.cycle)
            h.forced_completion = port
            h.step()
            assert h.completion_hold is None, (port, h.cycle)

        # an empty list: a completion that finds nothing, then a grant and a completion in the next
        # cycle
        assert not h.pending[port]
        h.complete(port)
        h.run_until(lambda: ready(port), 40)
        h.grant(port, queue())
        h.forced_completion = port
        h.step()
        assert h.completion_hold is None, (port, h.cycle)
    h.run(3)
    h.read(REG_EMPTY_LOG, lambda value: value & 0xFF == NUM_PORTS)
    h.read(REG_ERR_STATUS, ERR_INELIG_PORT | ERR_EMPTY)
    h.write(REG_ERR_STATUS, ERR_INELIG_PORT | ERR_EMPTY)
    h.settle_axi()


def run_bypass(h):
    h.power_up()
    for port in range(NUM_PORTS):
        h.write(port_limit(port), 0x3C3C0000 | sweep_port_limit(port))
        h.write(port_limit(port), 0x3C3C0700 | sweep_port_limit(port), strobe=0x1)
    program(h, queue_limits={q: 100 for q in range(16)}, pool_sizes={i: 500 for i in range(POOLS)})
    h.settle_axi()
    h.run(4)

    # completion one cycle after the grant: the entry is read while the macro writes it
    for port in range(0, NUM_PORTS, 3):
        h.forced_grant = h.record(port, port % 16)
        h.step()
        h.complete(port)
        h.run(2)
    h.run(8)

    # completion two cycles after the grant: read from the macro just written
    for port in range(1, NUM_PORTS, 5):
        h.grant(port, port % 16)
        h.step()
        h.complete(port)
        h.run(2)
    h.run(8)

    # the same port granted and completed every cycle, one behind
    port = 12
    h.forced_grant = h.record(port, 3)
    h.step()
    for i in range(60):
        h.forced_grant = h.record(port, i % 16)
        h.forced_completion = port
        h.step()
        assert h.completion_hold is None
    h.complete(port)
    h.run(8)

    # an older entry read while the macro writes the newer one of the same port
    for port in (17, 40, 63):
        h.grant(port, 1)
        h.run(4)
        h.forced_grant = h.record(port, 2)
        h.step()
        h.forced_completion = port
        h.step()
        h.complete(port)
        h.run(4)

    # the older entry popped in the cycle of the push, then the bypass for the newer one
    for port in (18, 41, 62):
        h.grant(port, 1)
        h.run(4)
        h.forced_grant = h.record(port, 2)
        h.forced_completion = port
        h.step()
        h.complete(port)
        h.run(4)

    # a write to another word of the same macro while the port reads
    for port, neighbour in ((24, 25), (31, 30), (56, 63)):
        h.grant(port, 5)
        h.grant(port, 6)
        h.run(4)
        h.forced_grant = h.record(neighbour, 7)
        h.step()
        h.forced_completion = port
        h.step()
        h.complete(port)
        h.complete(neighbour)
        h.run(4)

    # pointers wrap: many passes through one port with the list partly full
    start_traffic(h, range(16), [44, 45], min_age=0)
    h.run(300)
    h.drain()

    # every port brought to its limit and past it, then the bypass flag checked at 16, 9, 5, 3 and 1
    # entries
    sweep_ports(h, range(16))
    h.drain()

    # every port count incremented and decremented in one cycle
    merged_updates(h, [(p, p % 16) for p in range(NUM_PORTS)])
    for port in (0, 12, 44, 45, 63):
        h.read(port_count(port), 0)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.run(4)


def fifo_levels(h, ports, queues):
    h.scheduler = None
    h.consumer = None
    for _ in range(3):
        for port in ports:
            h.run_until(lambda: h.eligible_ports([port]) and h.eligible_queues(queues), 40)
            h.grant(port, h.rng.choice(h.eligible_queues(queues)))

    def level():
        return len(h.model.fifo)

    # up one record at a time with release_ready low, held at every level
    h.release_ready = lambda h: 0
    for count in range(1, FIFO_DEPTH + 1):
        h.complete(h.pending_ports()[0])
        h.run_until(lambda: level() == count, 20)
        h.run(3)

    # down one record at a time
    for count in range(FIFO_DEPTH - 1, -1, -1):
        h.step(release_ready=1)
        assert level() == count
        h.run(3)

    # filled to a level with release_ready low, then pushes and pops meet at that level
    for count in (1, 2, 3):
        h.release_ready = lambda h: 0
        h.consumer = random_consumer(1.0)
        h.run_until(lambda: level() >= count, 20)
        h.release_ready = lambda h: 1
        h.run(12)
        h.consumer = None
        h.run_until(lambda: not h.model.fifo and h.model.d3 is None and h.model.c2 is None
                    and h.model.c1 is None and h.completion_hold is None, 40)
    for count in range(1, FIFO_DEPTH + 1):
        assert h.model.stats.get(f"release fifo holds {count}"), count
        assert h.model.stats.get(f"release fifo drains from {count}"), count
    for count in (1, 2, 3):
        assert h.model.stats.get(f"release fifo passes {count}", 0) >= 8, count


def run_stalls(h):
    h.power_up()
    program(h, port_limits={p: 16 for p in range(32)}, queue_limits={q: 200 for q in range(32)},
            pool_sizes={i: 2047 for i in range(POOLS)})
    h.settle_axi()
    start_traffic(h, range(32), range(32), min_age=2)
    h.run(60)

    # release_ready held low: the fifo fills and cpl_ready falls
    h.release_ready = lambda h: 0
    h.run(120)
    assert len(h.model.fifo) == 8 and not h.model.cpl_ready
    h.release_ready = lambda h: 1
    h.run(40)
    h.release_ready = lambda h: int(h.rng.random() < 0.5)
    h.run(200)
    h.release_ready = lambda h: int((h.cycle // 37) % 3 != 0)
    h.run(200)
    h.release_ready = lambda h: 1

    # credit_ready held low while returns keep reaching the offered pool
    h.credit_ready = lambda h: 0
    h.run(150)
    assert h.model.credit_valid
    h.credit_ready = lambda h: 1
    h.run(40)
    h.credit_ready = lambda h: int(h.rng.random() < 0.3)
    h.run(200)
    h.credit_ready = lambda h: int(h.rng.random() < 0.5)
    h.release_ready = lambda h: int(h.rng.random() < 0.6)
    h.run(200)
    h.credit_ready = lambda h: 1
    h.release_ready = lambda h: 1
    h.drain()

    # the release fifo stepped through every level
    fifo_levels(h, range(32), range(32))

    h.drain()
    h.run(20)
    returned = [0] * POOLS
    for release in h.releases:
        returned[record_fields(release)["pool"]] += 1
    assert returned == h.credits, (returned, h.credits)
    for i in range(POOLS):
        h.read(pool_credit(i), 0)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.run(4)

    # completions in every cycle into a stalled release fifo
    part_release_stall(h)


def run_axi_race(h):
    h.power_up()
    program(h, port_limits={4: 16, 5: 16}, queue_limits={3: 30, 9: 30},
            pool_sizes={i: 100 for i in range(POOLS)})
    h.settle_axi()

    # one queue and one port busy every cycle while their registers are read
    start_traffic(h, [3], [4], pools=[2], min_age=3)
    h.run(40)
    for i in range(12):
        h.read(queue_count(3))
        h.read(port_count(4))
        h.read(pool_credit(2))
    h.settle_axi()

    # limit writes land on a counter that moves every cycle
    start_traffic(h, [3, 9], [4, 5], pools=[2], min_age=1)
    for value in (5, 30, 2, 25, 0x704, 0x706):
        h.write(queue_limit(3), value)
        h.write(port_limit(4), value & 0xFF)
        h.read(queue_count(3))
        h.read(queue_limit(3), value & 0x7FF)
        h.settle_axi()
        h.run(10)
    h.write(queue_limit(3), 0x0300, strobe=0x2)
    h.read(queue_limit(3), 0x306)
    h.write(queue_limit(3), 0x3C, strobe=0x1)
    h.read(queue_limit(3), 0x33C)
    h.write(queue_limit(3), 0x1E00, strobe=0x2)
    h.read(queue_limit(3), 0x63C)
    h.write(port_limit(4), 0x10, strobe=0xC)
    h.read(port_limit(4), 0x6)
    h.write(port_limit(4), 0x10, strobe=0x1)
    h.settle_axi()
    h.run(40)

    # a pool size write against returns to that pool
    h.write(pool_size(2), 1)
    h.credit_ready = lambda h: int(h.rng.random() < 0.2)
    h.run(60)
    h.write(pool_size(2), 100)
    h.settle_axi()
    h.credit_ready = lambda h: 1

    # a clear of ERR_STATUS in the same edge as a new event keeps the bit
    h.scheduler = None
    h.consumer = None
    h.drain()
    h.grant(6, 100, allow_break=True)
    h.settle_axi()
    h.write(REG_ERR_STATUS, ERR_INELIG_QUEUE)
    h.run_until(lambda: h.model.state == WR1 and h.model.phase_q == 1, 20)
    h.forced_grant = h.record(7, 101)
    h.model.allow_break = True
    h.step()
    h.model.allow_break = False
    assert h.model.axi_write_done and h.model.events_mask & ERR_INELIG_QUEUE
    assert h.model.err_status & ERR_INELIG_QUEUE
    h.read(REG_ERR_STATUS, lambda value: value & ERR_INELIG_QUEUE)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()

    # the same for an empty completion, which the completion engine reports in its own cycle
    h.write(REG_ERR_STATUS, ERR_EMPTY)
    h.run_until(lambda: h.model.state == 0 and h.model.aw_full and h.model.w_full and h.model.phase_q == 0, 20)
    h.forced_completion = 60
    h.step()
    assert h.completion_hold is None
    h.step()
    assert h.model.axi_write_done and h.model.events_mask & ERR_EMPTY
    h.read(REG_ERR_STATUS, ERR_EMPTY)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()

    # INJECT_ARM written in the edge in which a history write takes the mask: the write wins
    h.complete(6)
    h.complete(7)
    h.write(REG_INJECT_LO, 1 << 5)
    h.write(REG_INJECT_HI, 0)
    h.write(REG_INJECT_ARM, 1)
    h.settle_axi()
    h.write(REG_INJECT_ARM, 1)
    h.run_until(lambda: h.model.state == 0 and h.model.aw_full and h.model.w_full and h.model.phase_q == 0, 20)
    h.forced_grant = h.record(4, 3)
    h.step()
    assert h.model.g1 is not None and h.model.phase_q == 1 and h.model.state == WR1
    h.step()
    assert h.model.axi_write_done and h.model.inject_taken
    assert h.model.inject_arm == 1
    h.settle_axi()
    h.read(REG_INJECT_ARM, 1)
    h.settle_axi()
    h.grant(4, 3)
    h.run(3)
    h.read(REG_INJECT_ARM, 0)
    h.complete(4)
    h.complete(4)
    h.run(8)
    h.read(REG_PARITY_LOG, lambda value: value & 0xFF == 2)

    # reads and writes interleaved with traffic on the same counters
    start_traffic(h, [3, 9], [4, 5], min_age=2)
    h.write(queue_limit(3), 30)
    h.write(port_limit(4), 16)
    for i in range(8):
        h.read(queue_count(9))
        h.write(queue_limit(9), 10 + i)
        h.read(port_count(5))
    h.settle_axi()
    h.drain()
    h.read(queue_count(3), 0)
    h.read(queue_count(9), 0)
    h.settle_axi()

    # every pool drops a return while its offer waits, and one in the cycle in which it is taken
    h.write(REG_ERR_STATUS, 0x1FF)
    h.settle_axi()
    pool_overflows(h, [3, 9], [4, 5])
    h.read(REG_ERR_STATUS, ERR_OVERFLOW)
    h.write(REG_ERR_STATUS, ERR_OVERFLOW)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.run(4)
    if h.revision >= 3:
        part_return_races(h)
    if h.return_bound:
        part_bound_returns(h)


def pool_overflows(h, queues, ports):
    h.scheduler = None
    h.consumer = None

    def returned(pool):
        h.run_until(lambda: h.eligible_queues(queues) and h.eligible_ports(ports), 40)
        port = h.rng.choice(h.eligible_ports(ports))
        h.grant(port, h.rng.choice(h.eligible_queues(queues)), pool=pool)
        h.complete(port)

    for pool in range(POOLS):
        h.write(pool_size(pool), 2)
        h.settle_axi()
        overflows = h.model.stats.get("overflow", 0)

        # size 2 with credit_ready low: the offer holds one credit, and the third return is dropped
        h.credit_ready = lambda h: 0
        for _ in range(3):
            returned(pool)
        h.run(6)
        assert h.model.credit_valid and h.model.credit_pool == pool and h.model.credit_count == 1
        h.read(pool_credit(pool), 2)
        h.read(REG_OVERFLOW_LOG, lambda value, pool=pool: (value >> 8) & 0x7 == pool)
        h.settle_axi()

        # size 1: taking the offer leaves one credit, so a return in that cycle is dropped
        h.write(pool_size(pool), 1)
        h.settle_axi()
        returned(pool)
        h.run_until(lambda: h.model.d3 is not None and not h.model.d3["empty"], 10)
        assert h.model.credit_valid and h.model.credit_pool == pool
        h.step(credit_ready=1)
        h.credit_ready = lambda h: 1
        h.run(6)
        assert h.model.stats["overflow"] - overflows == 2, pool
        h.read(pool_credit(pool), 0)
        h.write(pool_size(pool), 100)
        h.settle_axi()


# every bit written with its byte strobe on and off, over both old values and both data values
STROBE_STEPS = ((0xFFFFFFFF, 0xF), (0, 0x5), (0, 0xA), (0xFFFFFFFF, 0xA), (0xFFFFFFFF, 0x5), (0, 0xA),
                (0xFFFFFFFF, 0x5))


def strobe_steps(h, address, width):
    value = 0
    for data, strobe in STROBE_STEPS:
        mask = CqmModel._strobe_mask(strobe)
        value = ((value & ~mask) | (data & mask)) & width
        h.write(address, data, strobe)
        h.read(address, value)


def run_registers(h):
    # scan_en is raised only while both domains are held in reset, which they then clear again
    h.power_up(scan_pulse=True)
    h.read(REG_ID, h.model.id_value)
    h.read(REG_CONFIG, 128 | (64 << 8) | (2 << 16))
    h.settle_axi()

    # every queue limit written and read back, each bit opposite to its value in the queue sweep
    for q in range(128):
        h.write(queue_limit(q), ~sweep_queue_limit(q) & 0x7FF)
    for q in range(128):
        h.read(queue_limit(q), ~sweep_queue_limit(q) & 0x7FF)
    h.settle_axi()

    # pools, injection and logs
    for i in range(POOLS):
        h.write(pool_size(i), 0x7FF - i)
    for i in range(POOLS):
        h.read(pool_size(i), 0x7FF - i)
        h.read(pool_credit(i), 0)
    h.write(pool_size(0), 0xFFFFFFFF, strobe=0x1)
    h.read(pool_size(0), 0x7FF)
    h.write(pool_size(0), 0x12345, strobe=0x2)
    h.read(pool_size(0), 0x3FF)
    h.write(REG_INJECT_LO, 0xA5A5F00F)
    h.write(REG_INJECT_HI, 0x0123ABCD)
    h.write(REG_INJECT_HI, 0xFFFF0000, strobe=0x8)
    h.read(REG_INJECT_LO, 0xA5A5F00F)
    h.read(REG_INJECT_HI, 0xFF23ABCD)
    strobe_steps(h, REG_INJECT_LO, 0xFFFFFFFF)
    strobe_steps(h, REG_INJECT_HI, 0xFFFFFFFF)
    strobe_steps(h, pool_size(5), 0x7FF)
    h.write(REG_INJECT_LO, 0)
    h.write(REG_INJECT_HI, 0)
    h.write(REG_INJECT_ARM, 0xFFFFFFFE)
    h.read(REG_INJECT_ARM, 0)
    for address in (REG_DROP_LOG, REG_EMPTY_LOG, REG_ECC_LOG, REG_PARITY_LOG, REG_OVERFLOW_LOG, REG_ERR_STATUS):
        h.read(address, 0)
    h.settle_axi()

    # read-only registers ignore writes, unmapped ones answer SLVERR
    for address in (REG_ID, REG_CONFIG, REG_DROP_LOG, REG_ECC_LOG, pool_credit(3), queue_count(7), port_count(9)):
        h.write(address, 0xFFFFFFFF)
    h.read(REG_ID, h.model.id_value)
    h.read(queue_count(7), 0)
    h.read(port_count(9), 0)
    h.read(pool_credit(3), 0)
    for address in (0x02C, 0x0FC, 0x120, 0x13C, 0x160, 0x3FC, 0xA00, 0xFFC, 0x200):
        h.write(address, 0x55)
        h.read(address, 0)
    h.read(queue_limit(5) | 0x3, ~sweep_queue_limit(5) & 0x7FF)
    h.write(queue_limit(6) | 0x2, 0x44)
    h.read(queue_limit(6), 0x44)
    h.settle_axi()

    # a little traffic over every queue
    program(h, port_limits={p: 16 for p in range(0, 64, 8)})
    h.settle_axi()
    start_traffic(h, range(128), range(0, 64, 8), min_age=2)
    h.run(100)
    h.drain()
    for q in range(0, 128, 11):
        h.read(queue_count(q), 0)
    h.settle_axi()
    h.run(4)

    if h.revision >= 2:
        part_lock_registers(h)

    # what pool sizes offer and bound
    part_pool_credits(h)
    if h.revision >= 3:
        part_return_register(h)


def part_release_stall(h):
    h.power_up()
    releases = len(h.releases)
    grants = h.grants
    ports = range(24)
    program(h, port_limits={p: 16 for p in ports}, queue_limits={q: 300 for q in range(16)},
            pool_sizes={i: 2047 for i in range(POOLS)})
    h.settle_axi()

    # completions offered in every cycle from the cycle in which release_ready falls, with the fifo
    # and the pipeline empty, at both cfg phases and for stalls of several lengths
    for start_phase, stall in ((0, 60), (1, 60), (0, 9), (1, 10), (0, 200)):
        h.scheduler = random_scheduler(range(16), ports)
        h.consumer = None
        h.run_until(lambda: h.outstanding() >= 120, 400)
        h.scheduler = None
        h.run(4)
        assert not h.model.fifo and h.model.c1 is None and h.model.cpl_ready
        h.to_phase(start_phase)
        taken_before = h.completions
        released_before = len(h.releases)
        h.release_ready = lambda h: 0
        h.consumer = random_consumer(1.0)
        for _ in range(stall):
            h.step()
            assert len(h.model.fifo) <= FIFO_DEPTH
        taken = h.completions - taken_before
        assert taken == min(FIFO_DEPTH, stall), (start_phase, stall, taken)
        assert len(h.releases) == released_before
        h.release_ready = lambda h: 1
        h.drain()
        h.run(6)
        assert len(h.releases) - released_before == h.completions - taken_before

    # release_ready high for one cycle in every few while completions keep coming
    for period in (2, 3, 7):
        h.scheduler = random_scheduler(range(16), ports)
        h.consumer = None
        h.run_until(lambda: h.outstanding() >= 100, 400)
        h.scheduler = None
        h.release_ready = lambda h, period=period: int(h.cycle % period == 0)
        h.consumer = random_consumer(1.0)
        h.run(150)
        h.release_ready = lambda h: 1
        h.drain()

    # every granted event was released once, in the order of its port
    h.run(10)
    assert len(h.releases) - releases == h.grants - grants, (len(h.releases) - releases, h.grants - grants)
    for i in range(POOLS):
        h.read(pool_credit(i), 0)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.run(4)


def part_limit_one(h):
    h.power_up()
    queue_last = h.model.stats.get("queue bit on its last place", 0)
    port_last = h.model.stats.get("port bit on its last place", 0)

    # queues 0 to 3 and ports 0 to 3 have one place, queues and ports 8 to 11 have two, and queues
    # and ports 16 to 23 have room
    tight = range(4)
    pair = range(8, 12)
    roomy = range(16, 24)
    program(h, queue_limits={**{q: 1 for q in tight}, **{q: 2 for q in pair}, **{q: 300 for q in roomy}},
            port_limits={**{p: 1 for p in tight}, **{p: 2 for p in pair}, **{p: 16 for p in roomy}},
            pool_sizes={i: 2047 for i in range(POOLS)})
    program(h, queue_limits={40: 0}, port_limits={40: 0})
    h.settle_axi()
    h.run(6)

    # an idle queue or port with one place shows its bit in every second cycle, and the bits of
    # all such queues and ports rise together, so a tight queue meets a tight port
    shown = []
    for _ in range(8):
        h.step()
        shown.append((h.prev_outputs["elig_queue"], h.prev_outputs["elig_port"]))
    for q in tight:
        pattern = [(queue_bits >> q) & 1 for queue_bits, _ in shown]
        assert pattern in ([0, 1] * 4, [1, 0] * 4), (q, pattern)
    for p in tight:
        pattern = [(port_bits >> p) & 1 for _, port_bits in shown]
        queue_pattern = [(queue_bits >> 0) & 1 for queue_bits, _ in shown]
        assert pattern == queue_pattern, (p, pattern, queue_pattern)
    for q in list(pair) + list(roomy):
        assert all((queue_bits >> q) & 1 for queue_bits, _ in shown), q
    assert not any((queue_bits >> 40) & 1 or (port_bits >> 40) & 1 for queue_bits, port_bits in shown)

    # each pairing of a tight or two-place side with the others, under back-to-back and sparse
    # grants; every event waits a while before its completion
    for queues, ports in ((tight, roomy), (roomy, tight), (tight, tight), (pair, roomy), (roomy, pair),
                          (pair, pair), (tight, pair)):
        for rate in (1.0, 0.3):
            grants = h.grants
            start_traffic(h, queues, ports, rate=rate, complete_rate=0.5, min_age=6)
            h.run(160)
            assert h.grants - grants >= 10, (list(queues), list(ports), rate, h.grants - grants)
            h.drain()

    # a single queue of one place runs one event at a time, granted whenever its bit allows
    h.scheduler = None
    for _ in range(6):
        h.run_until(lambda: h.eligible_queues([0]) and h.eligible_ports([16]), 4)
        h.grant(16, 0)
        h.run(3)
        assert not h.eligible_queues([0])
        h.complete(16)
        h.run(4)

    # sparse grants now fill a two-place queue to its limit
    h.run_until(lambda: h.eligible_queues([8]) and h.eligible_ports([17]), 4)
    h.grant(17, 8)
    h.run(4)
    h.run_until(lambda: h.eligible_queues([8]) and h.eligible_ports([17]), 4)
    h.grant(17, 8)
    h.run(4)
    h.read(queue_count(8), 2)
    h.settle_axi()
    assert not h.eligible_queues([8])

    # a port of 16 reaches 16 entries under sparse grants
    h.write(queue_limit(20), 40)
    h.settle_axi()
    for _ in range(16):
        h.run_until(lambda: h.eligible_queues([20]) and h.eligible_ports([18]), 4)
        h.grant(18, 20)
        h.run(3)
    h.read(port_count(18), 16)
    h.settle_axi()
    assert not h.eligible_ports([18])
    h.drain()

    # a limit written from 0 to 1 and back
    h.write(queue_limit(40), 1)
    h.write(port_limit(40), 1)
    h.settle_axi()
    h.run_until(lambda: h.eligible_queues([40]) and h.eligible_ports([40]), 4)
    h.grant(40, 40)
    h.write(queue_limit(40), 0)
    h.settle_axi()
    h.complete(40)
    h.run(12)
    assert not h.eligible_queues([40])

    assert h.model.stats.get("queue bit on its last place", 0) - queue_last > 20
    assert h.model.stats.get("port bit on its last place", 0) - port_last > 20
    h.run(6)
    for q in list(tight) + list(pair) + list(roomy):
        h.read(queue_count(q), 0)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.run(4)


def part_pool_credits(h):
    h.power_up()
    overflows = h.model.stats.get("overflow", 0)
    program(h, port_limits={p: 16 for p in range(8)}, queue_limits={q: 300 for q in range(8)})
    h.settle_axi()

    # a size write creates no credit: the producers hold the initial credits
    h.write(pool_size(3), 64)
    h.write(pool_size(5), 2047)
    h.settle_axi()
    for _ in range(40):
        h.step()
        assert not h.prev_outputs["credit_valid"]
    h.read(pool_credit(3), 0)
    h.settle_axi()

    # returns collect up to the size while credit_ready is low, and one more is dropped
    h.credit_ready = lambda h: 0
    start_traffic(h, range(8), range(8), pools=[3], complete_rate=1.0, min_age=2)
    h.run_until(lambda: h.model.pool_credit[3] >= 64 and h.model.stats.get("overflow", 0) > overflows, 600)
    h.scheduler = None
    h.drain()
    h.read(pool_credit(3), 64)
    h.read(REG_OVERFLOW_LOG, lambda value: value & 0xFF >= 1 and (value >> 8) & 0x7 == 3)
    h.settle_axi()

    # a size lowered below the held count keeps the credits, and returns are dropped until the
    # pool falls below the new size
    h.write(pool_size(3), 10)
    h.settle_axi()
    dropped = h.model.stats["overflow"]
    start_traffic(h, range(8), range(8), pools=[3], complete_rate=1.0, min_age=2)
    h.run_until(lambda: h.completions >= 0 and h.model.stats["overflow"] >= dropped + 3, 200)
    h.scheduler = None
    h.drain()
    h.read(pool_credit(3), 64)
    h.settle_axi()
    credits = h.credits[3]
    h.credit_ready = lambda h: 1
    h.run(8)
    assert h.credits[3] == credits + 64
    h.read(pool_credit(3), 0)
    h.settle_axi()

    # raising the size sends nothing either
    h.write(pool_size(3), 500)
    h.settle_axi()
    for _ in range(20):
        h.step()
        assert not h.prev_outputs["credit_valid"]

    # a core reset clears pools and sizes, loses the held returns, and creates no credit
    h.credit_ready = lambda h: 0
    start_traffic(h, range(8), range(8), pools=[5], complete_rate=1.0, min_age=2)
    h.run_until(lambda: h.model.pool_credit[5] >= 20, 200)
    h.scheduler = None
    h.consumer = None
    h.to_phase(0)
    pulse_core_reset(h, 3, 1)
    h.credit_ready = lambda h: 1
    for _ in range(30):
        h.step()
        assert not h.prev_outputs["credit_valid"]
    for i in range(POOLS):
        h.read(pool_size(i), 0)
        h.read(pool_credit(i), 0)
    h.settle_axi()
    h.run(4)


def part_axi_reset(h):
    h.power_up()
    program(h, queue_limits={3: 20}, pool_sizes={1: 9})
    h.settle_axi()

    # A core reset of one or three cycles is started at every core cycle around one access, from
    # before its address handshake to after its response. The bus never hangs, and the answer is
    # OKAY exactly when the access was performed: a read then returns the register, and otherwise
    # it returns 0 with SLVERR.
    seen = {("r", OKAY): set(), ("r", SLVERR): set(), ("w", OKAY): set(), ("w", SLVERR): set()}
    for kind in ("r", "w"):
        for low in (1, 3):
            for delay in range(-4, 16):
                h.run(6)
                h.to_phase(0)
                op_at = h.cycle + 4
                reset_at = op_at + delay
                op = None
                for cycle in range(h.cycle, max(op_at, reset_at + low) + 1):
                    if cycle == op_at:
                        if kind == "r":
                            op = h.read(REG_ID, resp="any")
                        else:
                            op = h.write(queue_limit(3), 20 + delay, resp="any")
                    if cycle == reset_at:
                        h.drive["core_rst_n"] = 0
                    if cycle == reset_at + low:
                        h.drive["core_rst_n"] = 1
                    h.step()
                h.settle_axi(200)
                offset = reset_at + 4 - h.taken_at["aw" if kind == "w" else "ar"]
                seen[(kind, op.response)].add(offset)
                if kind == "r":
                    assert (op.response, op.result) in ((OKAY, h.model.id_value), (SLVERR, 0)), (op.response, op.result)
                h.run(4)
                program(h, queue_limits={3: 20}, pool_sizes={1: 9})
                h.settle_axi()

    # a reset during a response held by a low ready leaves the response as it was
    for kind in ("r", "w"):
        h.bready = lambda h: 0
        h.rready = lambda h: 0
        op = h.read(pool_size(1), 9) if kind == "r" else h.write(pool_size(1), 7)
        h.run_until(lambda: h.model.bvalid or h.model.rvalid, 40)
        h.drive["core_rst_n"] = 0
        h.run(3)
        h.drive["core_rst_n"] = 1
        h.run(8)
        h.bready = lambda h: 1
        h.rready = lambda h: 1
        h.settle_axi()
        assert op.response == OKAY
        program(h, queue_limits={3: 20}, pool_sizes={1: 9})
        h.settle_axi()

    for key, offsets in seen.items():
        assert offsets, key
    covered = set().union(*seen.values())
    assert set(range(1, 19)) <= covered and min(covered) < 0, sorted(covered)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.run(4)


def part_double_error(h):
    h.power_up()
    releases = len(h.releases)
    grants = h.grants
    program(h, port_limits={5: 16, 6: 16}, queue_limits={q: 40 for q in range(8)},
            pool_sizes={i: 100 for i in range(POOLS)})
    h.settle_axi()
    h.run(4)

    # two flipped bits in the queue field of one of five entries of port 5: the other four are
    # released in order, and that one is logged with its handle and never released
    lost = []
    for number, (bits, slot) in enumerate((([52, 55], 2), ([48, 60], 0), ([57, 59], 4), ([51, 53, 40], 1))):
        records = []
        for i in range(5):
            if i == slot:
                mask = 0
                for bit in bits:
                    mask |= 1 << bit
                inject(h, mask)
            records.append(h.grant(5, number, pool=number))
            h.run(2)
        released = len(h.releases)
        for _ in records:
            h.complete(5)
        h.run(10)
        handles = [record_fields(r)["handle"] for r in h.releases[released:]]
        expected = [record_fields(r)["handle"] for i, r in enumerate(records) if i != slot]
        assert handles == expected, (number, handles, expected)
        lost.append(records[slot])
        lost_handle = record_fields(records[slot])["handle"]
        h.read(REG_ECC_LOG, lambda value, n=number: (value >> 8) & 0xFF == n + 1 and (value >> 16) & 0x3F == 5)
        h.read(REG_ECC_HANDLE, lost_handle)
        h.read(queue_count(number), 1)
        h.read(port_count(5), 0)
        h.settle_axi()

    # the queue count that the lost event left behind is restored by software, which lowers and
    # raises nothing else: the count stays until a core reset
    h.read(REG_ERR_STATUS, lambda value: value & ERR_DOUBLE and value & ERR_PARITY)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    assert len(h.releases) - releases == h.grants - grants - len(lost)
    h.run(4)


# revision 2: the configuration lock

# one register of each class that the lock freezes, with a value written before the lock
LOCKED_SAMPLES = (
    (REG_INJECT_LO, 0x5AC3F00F),
    (REG_INJECT_HI, 0x00A50000),
    (REG_INJECT_ARM, 0),
    (pool_size(0), 0x123),
    (pool_size(POOLS - 1), 0x6DB),
    (queue_limit(0), 0x2C5),
    (queue_limit(127), 0x51A),
    (port_limit(0), 0x0F3),
    (port_limit(NUM_PORTS - 1), 0x70C),
)

# name: (number, run, what it shows); the numbers are marked in the case lines
DIRECTED = {
    "id_revision_2": (1, "registers", "ID reads 0x43514D02"),
    "lock_read": (2, "registers", "CFG_LOCK reads 0 with OKAY before the lock and 1 with OKAY after it"),
    "before_lock": (3, "registers", "writes to each locked class before the lock give OKAY and take effect, "
                                    "and CFG_LOCK writes without strobe 0 or data bit 0 leave it clear"),
    "locked_writes": (4, "registers", "writes to each locked class while locked give SLVERR, and the registers "
                                      "read back unchanged with OKAY"),
    "locked_no_strobe": (5, "registers", "a write with no strobes to a locked register gives SLVERR"),
    "lock_write_zero": (6, "registers", "writing 0 to CFG_LOCK gives OKAY and leaves it set"),
    "err_status_locked": (7, "registers", "ERR_STATUS is still cleared while locked"),
    "core_reset_clears": (8, "core_reset", "a core reset alone in mid-traffic clears LOCK, and a limit write "
                                           "taken in the first cfg cycle after it is accepted"),
    "cfg_reset_keeps": (9, "cfg_reset", "cfg resets alone, one of them dropping the response of the lock "
                                        "write, leave LOCK set"),
    "armed_before_lock": (10, "ecc_errors", "an injection armed before the lock takes effect once, and INJECT_ARM "
                                            "can't be armed again while locked"),
    "lock_mid_traffic": (11, "workload", "the lock set in the steady window changes no grant, eligibility, "
                                         "release or credit"),
    "locked_above_queues": (12, "queues96", "QUEUE_LIMIT of the first and last queue and of queues at and above "
                                            "NUM_QUEUES = 96 refuse writes while locked"),
}


def part_lock_registers(h):
    h.scheduler = None
    h.consumer = None
    h.begin("id_revision_3" if h.revision >= 3 else "id_revision_2")
    h.read(REG_ID, h.model.id_value)
    h.end()

    h.begin("lock_read")
    h.read(REG_CFG_LOCK, 0)
    h.end()

    h.begin("before_lock")
    for address, value in LOCKED_SAMPLES:
        h.write(address, ~value & 0xFFFFFFFF)
        h.write(address, value)
        h.read(address, value)
    h.write(REG_INJECT_ARM, 1)
    h.read(REG_INJECT_ARM, 1)
    h.write(REG_INJECT_ARM, 0)
    h.read(REG_INJECT_ARM, 0)
    h.write(REG_CFG_LOCK, 0xFFFFFFFF, strobe=0xE)
    h.write(REG_CFG_LOCK, 0xFFFFFFFE)
    h.write(REG_CFG_LOCK, 0x1, strobe=0x0)
    h.read(REG_CFG_LOCK, 0)
    h.end()

    # the first locked write follows the lock write back to back
    h.begin("lock_read")
    h.write(REG_CFG_LOCK, 0x1, strobe=0x1)
    h.read(REG_CFG_LOCK, 1)
    h.end()

    h.begin("locked_writes")
    for address, value in LOCKED_SAMPLES:
        h.write(address, ~value & 0xFFFFFFFF, resp=SLVERR)
        h.write(address, 0xFFFFFFFF, strobe=0x1, resp=SLVERR)
        h.write(address, 0, strobe=0xA, resp=SLVERR)
        h.read(address, value)
    h.read(REG_CFG_LOCK, 1)
    h.end()

    h.begin("locked_no_strobe")
    for address, value in LOCKED_SAMPLES:
        h.write(address, ~value & 0xFFFFFFFF, strobe=0x0, resp=SLVERR)
    h.read(queue_limit(0), LOCKED_SAMPLES[5][1])
    h.end()

    h.begin("lock_write_zero")
    h.write(REG_CFG_LOCK, 0)
    h.read(REG_CFG_LOCK, 1)
    h.write(REG_CFG_LOCK, 0xFFFFFFFE, strobe=0xF)
    h.write(REG_CFG_LOCK, 0x1, strobe=0x0)
    h.read(REG_CFG_LOCK, 1)
    h.write(port_limit(0), 0x7FF, resp=SLVERR)
    h.read(port_limit(0), LOCKED_SAMPLES[7][1])
    h.end()

    # a completion on an empty port sets ERR_STATUS bit 4 and a grant to a port of limit 0 sets bit 1
    h.begin("err_status_locked")
    h.read(REG_CFG_LOCK, 1)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.complete(17)
    h.run(4)
    h.read(REG_ERR_STATUS, ERR_EMPTY)
    h.write(REG_ERR_STATUS, ERR_EMPTY)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.grant(9, 66, pool=4, allow_break=True)
    h.run(3)
    h.read(REG_ERR_STATUS, ERR_INELIG_PORT)
    h.write(REG_ERR_STATUS, 0x1FF, strobe=0x2)
    h.read(REG_ERR_STATUS, ERR_INELIG_PORT)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.read(REG_ERR_STATUS, 0)
    h.read(REG_EMPTY_LOG, lambda value: value >> 8 == 17)
    h.read(REG_CFG_LOCK, 1)
    h.settle_axi()
    h.complete(9)
    h.run(8)
    h.read(port_count(9), 0)
    h.read(queue_count(66), 0)
    h.end()


def part_lock_core_reset(h):
    h.begin("core_reset_clears")
    program(h, port_limits={p: 16 for p in range(16)}, queue_limits={q: 12 for q in range(32)},
            pool_sizes={i: 64 for i in range(POOLS)})
    h.settle_axi()
    start_traffic(h, range(32), range(16), min_age=4)
    h.run(60)
    h.write(REG_CFG_LOCK, 1)
    h.write(queue_limit(9), 3, resp=SLVERR)
    h.read(queue_limit(9), 12)
    h.read(REG_CFG_LOCK, 1)
    h.settle_axi()
    h.run(40)
    assert h.outstanding() > 0

    # a limit write offered during the reset is taken in the first cfg cycle after it
    def offer(cycle, first):
        if cycle == first - 2:
            h.write(queue_limit(9), 5)
            h.read(queue_limit(9), 5, concurrent=True)
    h.to_phase(0)
    first = pulse_core_reset(h, 3, 0, offer)
    h.run(2)
    assert h.taken_at["aw"] == h.taken_at["w"] == first + 1, (h.taken_at, first)
    h.settle_axi()
    h.read(REG_CFG_LOCK, 0)
    h.write(port_limit(3), 9)
    h.read(port_limit(3), 9)
    h.write(pool_size(2), 40)
    h.read(pool_size(2), 40)
    h.settle_axi()
    h.drain()
    h.write(REG_ERR_STATUS, 0x1FF)
    h.read(REG_ERR_STATUS, 0)
    h.end()
    h.run(4)


def part_lock_cfg_reset(h, cfg_reset):
    h.begin("cfg_reset_keeps")
    start_traffic(h, range(32), range(16), min_age=8)
    h.write(queue_limit(10), 15)
    h.settle_axi()
    h.run(40)

    # the response of the lock write is dropped, but the write was performed
    h.bready = lambda h: 0
    h.write(REG_CFG_LOCK, 1)
    h.run_until(lambda: h.model.bvalid, 40)
    h.run(4)
    cfg_reset(12)
    h.bready = lambda h: 1
    h.read(REG_CFG_LOCK, 1)
    h.write(queue_limit(10), 2, resp=SLVERR)
    h.read(queue_limit(10), 15)
    h.settle_axi()
    h.run(20)
    cfg_reset(3)
    h.read(REG_CFG_LOCK, 1)
    h.write(port_limit(4), 3, resp=SLVERR)
    h.read(port_limit(4), 16)
    h.settle_axi()
    h.run(40)
    h.drain()
    h.read(queue_count(10), 0)
    h.end()
    h.run(4)


def part_lock_injection(h):
    h.begin("armed_before_lock")
    h.scheduler = None
    h.consumer = None
    h.to_phase(0)
    pulse_core_reset(h, 2, 0)
    program(h, port_limits={5: 16}, queue_limits={7: 16}, pool_sizes={2: 16})
    h.settle_axi()

    # entry bit 32, the low hash bit, gives a parity error alone
    h.write(REG_INJECT_HI, 0x1)
    h.write(REG_INJECT_ARM, 1)
    h.write(REG_CFG_LOCK, 1)
    h.read(REG_INJECT_ARM, 1)
    h.settle_axi()
    h.run(4)
    released = len(h.releases)
    first = h.grant(5, 7, pool=2)
    h.run(3)
    h.read(REG_INJECT_ARM, 0)
    h.write(REG_INJECT_ARM, 1, resp=SLVERR)
    h.write(REG_INJECT_HI, 0x2, resp=SLVERR)
    h.read(REG_INJECT_ARM, 0)
    h.read(REG_INJECT_HI, 0x1)
    h.settle_axi()
    second = h.grant(5, 7, pool=2)
    h.complete(5)
    h.complete(5)
    h.run(8)
    assert h.releases[released:] == [first ^ (1 << 32), second], [hex(r) for r in h.releases[released:]]
    h.read(REG_PARITY_LOG, 1 | (5 << 8))
    h.read(REG_ERR_STATUS, ERR_PARITY)
    h.read(pool_credit(2), lambda value: value <= 2)
    h.read(REG_CFG_LOCK, 1)
    h.end()
    h.run(4)


def part_lock_queues(h):
    top = h.model.num_queues
    h.begin("locked_above_queues")
    for q, value in ((0, 6), (top - 1, 7), (top, 9), (100, 10), (127, 11)):
        h.write(queue_limit(q), value)
        h.read(queue_limit(q), value if q < top else 0)
    h.write(REG_CFG_LOCK, 1)
    for q in (0, top - 1, top, 100, 127):
        h.write(queue_limit(q), 0x7FF, resp=SLVERR)
        h.write(queue_limit(q), 0, strobe=0x0, resp=SLVERR)
    for q, value in ((0, 6), (top - 1, 7), (top, 0), (100, 0), (127, 0)):
        h.read(queue_limit(q), value)
    h.read(REG_CFG_LOCK, 1)
    h.end()
    h.run(4)


# revision 3: the queue return

# name: (number, run, what it shows). The carried runs keep the numbers of revision 2, whose ID
# test gives way to the one of revision 3.
REPAIR = {
    "id_revision_3": (13, "registers", "ID reads 0x43514D03"),
    "return_register": (14, "registers", "QUEUE_RETURN reads 0 with OKAY and takes writes with OKAY, also while "
                                         "locked, and 0x038 and 0x03C still answer SLVERR"),
    "recover_limit_one": (15, "grant_errors", "a queue of limit 1 that lost its place to a double error "
                                              "(INJECT_HI 0x01040000) is recovered by software with QUEUE_RETURN, "
                                              "takes grants again and fills to its limit"),
    "recover_locked": (16, "grant_errors", "the same recovery with CFG_LOCK set before it, and the return is "
                                           "performed"),
    "return_no_strobe": (17, "back_to_back", "QUEUE_RETURN writes without strobe 0 are answered OKAY and return "
                                             "nothing"),
    "return_every_queue": (18, "back_to_back", "each of the 128 queues held at its limit of 1 by a double error is "
                                               "returned, with data bits 31 to 7 set, and takes a grant again"),
    "return_meets_grant": (19, "axi_race", "a return in the cycle in which a grant to its queue is stored, and both "
                                           "count"),
    "return_waits": (20, "axi_race", "a return waits one cycle for the queue decrement of a completion, and not "
                                     "for a double error or an empty completion"),
    "return_back_to_back": (21, "axi_race", "under back-to-back completions cpl_ready falls, the return is done in "
                                            "its fourth cycle and completions resume"),
    "return_count_zero": (22, "axi_race", "a return to a count of 0 is ignored and the count never wraps, also when "
                                          "an increment of the queue falls in its cycle"),
    "return_core_reset": (23, "core_reset", "a core reset clears a waiting return, and a QUEUE_RETURN write cut "
                                            "short by a core reset is answered SLVERR"),
    "return_above_queues": (24, "queues96", "returns to queues at and above NUM_QUEUES = 96 are ignored, and the "
                                            "completion of such a queue does not hold a return"),
    "recover_reserve3": (25, "reserve3", "the recovery of recover_limit_one at ELIG_RESERVE = 3 with a limit of 2 "
                                         "and the scheduler two cycles late"),
}


# Release 1.5 bounds the returns by the double errors that await one. Its case set carries every
# test above and adds these, which must fail on release 1.4.
BOUND = {
    "bound_limit_one": (26, "grant_errors", "with CFG_LOCK set and no double error, four QUEUE_RETURN writes of a "
                                            "queue of limit 1 whose event is held are answered SLVERR, the count "
                                            "stays 1, the bit low, and the queue never holds two events"),
    "bound_reserve3": (27, "reserve3", "bound_limit_one at ELIG_RESERVE = 3 with a limit of 2 and the scheduler "
                                       "two cycles late"),
    "bound_queues96": (28, "queues96", "bound_limit_one on queue 95 of NUM_QUEUES = 96, and returns to queues 96 "
                                       "and 127 refused as well"),
    "bound_two_returns": (29, "axi_race", "two double errors are returned one after the other with OKAY, and a "
                                          "third return is refused with SLVERR and lowers no count"),
    "bound_meets_double": (30, "axi_race", "a return taken at the edge at which a double error counts leaves one "
                                           "return owed, and one judged with none owed at that edge is refused "
                                           "and leaves one"),
    "bound_core_reset": (31, "core_reset", "a core reset clears the double errors owed, so the next return is "
                                           "refused"),
    "bound_cfg_reset": (32, "cfg_reset", "a cfg reset keeps the double error owed, so the next return is taken "
                                         "and the one after it refused"),
    "bound_saturates": (33, "cfg_reset", "256 double errors leave 255 returns owed, which are all taken, and the "
                                         "next is refused"),
}


def directed_tests(revision, return_bound=False):
    if revision >= 3:
        tests = {name: test for name, test in DIRECTED.items() if name != "id_revision_2"}
        tests.update(REPAIR)
        if return_bound:
            tests.update(BOUND)
        return tests
    return DIRECTED if revision == 2 else {}


# INJECT_HI 0x01040000 flips entry bits 50 and 56, pool bit 2 and queue bit 5, a double error
LOST_MASK = 0x01040000 << 32


def stat(h, name):
    return h.model.stats.get(name, 0)


# cycle m - 1 of the write in flight, which ends at M1, the edge at which the write takes effect
def to_write_edge(h):
    h.run_until(lambda: h.model.state == WR1 and h.model.phase_q == 1, 40)


# cycle m - 3, the first after the edge that takes the later of the address and data
def to_write_start(h):
    h.run_until(lambda: h.model.state == 0 and h.model.aw_full and h.model.w_full and h.model.phase_q == 1, 40)
    assert h.model.aw_addr & 0xFFC == REG_QUEUE_RETURN


def queue_scheduler(queue, ports):
    def choose(h):
        eligible_ports = h.eligible_ports(ports)
        if not h.eligible_queues([queue]) or not eligible_ports:
            return None
        return h.record(h.rng.choice(eligible_ports), queue, pool=0)
    return choose


# an event whose entry takes a double error, so that its completion leaves a place of its queue
def lose_place(h, port, queue):
    assert not h.pending[port]
    inject(h, LOST_MASK)
    h.run_until(lambda: h.eligible_queues([queue]) and h.eligible_ports([port]), 40)
    h.grant(port, queue, pool=0)
    h.complete(port)
    h.run(6)


# the same for a queue at or above NUM_QUEUES, which has no count, so only the double error remains
def lose_unqueued_place(h, port, queue):
    assert not h.pending[port] and queue >= h.model.num_queues
    inject(h, LOST_MASK)
    h.run_until(lambda: h.eligible_ports([port]), 40)
    h.grant(port, queue, pool=0, allow_break=True)
    h.complete(port)
    h.run(6)


def part_recover(h, name, queue, port, limit, lock=False):
    h.scheduler = None
    h.consumer = None
    h.to_phase(0)
    pulse_core_reset(h, 2, 0)
    h.begin(name)
    program(h, port_limits={port: 16}, queue_limits={queue: limit}, pool_sizes={0: 16})
    h.write(REG_INJECT_LO, 0)
    h.write(REG_INJECT_HI, LOST_MASK >> 32)
    h.write(REG_INJECT_ARM, 1)
    if lock:
        h.write(REG_CFG_LOCK, 1)
    h.settle_axi()

    # the first event takes the mask, and its completion finds a double error
    h.run_until(lambda: h.eligible_queues([queue]) and h.eligible_ports([port]), 40)
    record = h.grant(port, queue, pool=0)
    handle = record_fields(record)["handle"]
    h.run(2)
    assert not h.model.inject_arm
    h.read(queue_count(queue), 1)
    h.settle_axi()
    released = len(h.releases)
    credits = h.credits[0]
    h.complete(port)
    h.run(8)
    assert len(h.releases) == released and h.credits[0] == credits

    # a late scheduler's grants on bits that have just fallen set bits 0 and 1 as well
    late = ERR_INELIG_QUEUE | ERR_INELIG_PORT if h.model.scheduler_delay > 1 else 0
    h.read(REG_ERR_STATUS, lambda value: value & ~late == ERR_DOUBLE)
    h.read(REG_ECC_LOG, (1 << 8) | (port << 16))
    h.read(REG_ECC_HANDLE, handle)
    h.read(port_count(port), 0)
    h.read(queue_count(queue), 1)
    h.read(pool_credit(0), 0)
    h.settle_axi()
    for _ in range(8):
        assert not h.step()["credit_valid"] and not h.eligible_queues([queue])

    # software reads the logs, returns the place of the event's queue and clears bit 6
    h.read(REG_ECC_LOG)
    h.read(REG_ECC_HANDLE, handle)
    h.write(REG_QUEUE_RETURN, queue)
    h.write(REG_ERR_STATUS, ERR_DOUBLE | late)
    h.read(REG_ERR_STATUS, 0)
    h.read(queue_count(queue), 0)
    if lock:
        h.read(REG_CFG_LOCK, 1)
    h.settle_axi()

    # grants on every bit the scheduler sees high fill the queue to its limit, and its bit stays low
    grants = h.grants
    h.scheduler = queue_scheduler(queue, [port])
    h.run(40)
    assert h.model.queue_count[queue] == limit and h.grants - grants == limit
    h.read(queue_count(queue), limit)
    h.settle_axi()
    h.scheduler = None
    for _ in range(8):
        assert not h.step()["elig_queue"] >> queue & 1

    # normal completions free places until the bit shows again, and the queue fills once more
    freed = 0
    shown = False
    while not shown:
        h.complete(port)
        freed += 1
        for _ in range(8):
            shown = shown or bool(h.step()["elig_queue"] >> queue & 1)
    assert freed == h.model.elig_reserve - 1, freed
    h.scheduler = queue_scheduler(queue, [port])
    h.run(30)
    assert h.model.queue_count[queue] == limit
    h.scheduler = None
    h.drain()
    h.run(4)
    assert len(h.releases) - released == h.grants - grants
    h.read(queue_count(queue), 0)
    h.read(port_count(port), 0)
    h.read(REG_ERR_STATUS, lambda value: value & ~late == 0)
    h.read(REG_ECC_LOG, (1 << 8) | (port << 16))
    h.settle_axi()
    h.end()
    h.run(4)


def part_return_register(h):
    # with the bound, a write with strobe 0 finds no double error awaiting it here and is refused
    answer = SLVERR if h.return_bound else OKAY
    h.begin("return_register")
    h.read(REG_QUEUE_RETURN, 0)
    h.write(REG_QUEUE_RETURN, 0x7F, resp=answer)
    h.read(REG_QUEUE_RETURN, 0)
    h.write(REG_CFG_LOCK, 1)
    h.read(REG_CFG_LOCK, 1)
    h.write(REG_QUEUE_RETURN, 0xFFFFFFFF, resp=answer)
    h.write(REG_QUEUE_RETURN, 0x55, strobe=0x0, resp=OKAY)
    h.read(REG_QUEUE_RETURN, 0)
    for address in (0x038, 0x03C):
        h.write(address, 0x7F)
        h.read(address, 0)
    h.read(REG_QUEUE_RETURN | 0x3, 0)
    h.read(queue_count(127), 0)
    h.read(REG_ERR_STATUS, 0)
    h.end()
    h.settle_axi()
    h.run(4)


def part_return_every_queue(h):
    h.scheduler = None
    h.consumer = None
    h.begin("return_no_strobe")
    for queue, strobe in ((0, 0x0), (45, 0xE), (127, 0x2), (86, 0x8)):
        h.write(REG_QUEUE_RETURN, queue * 0x01010101, strobe=strobe)
    h.settle_axi()
    h.run(8)
    assert h.model.queue_count == [1] * 128 and not h.eligible_queues()
    for queue in (0, 45, 127, 86):
        h.read(queue_count(queue), 1)
    h.end()

    # every place is returned, with the data bits above the queue field set
    h.begin("return_every_queue")
    returned = stat(h, "return")
    for queue in range(128):
        h.write(REG_QUEUE_RETURN, 0xFFFFFF80 | queue)
    h.settle_axi()
    h.run(6)
    assert stat(h, "return") - returned == 128 and not any(h.model.queue_count)
    for queue in range(0, 128, 9):
        h.read(queue_count(queue), 0)
    h.settle_axi()

    # each queue takes a grant again, which fills it
    h.scheduler = random_scheduler(range(128), range(16))
    h.run_until(lambda: h.model.queue_count == [1] * 128, 1500)
    h.scheduler = None
    h.run(4)
    assert not h.eligible_queues()
    for queue in range(4, 128, 9):
        h.read(queue_count(queue), 1)
    h.settle_axi()
    h.drain()
    h.run(4)
    for queue in range(0, 128, 13):
        h.read(queue_count(queue), 0)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.end()
    h.run(4)


def part_return_races(h):
    h.scheduler = None
    h.consumer = None
    h.to_phase(0)
    pulse_core_reset(h, 2, 0)
    program(h, port_limits={p: 16 for p in range(8)}, queue_limits={q: 4 for q in range(20, 28)},
            pool_sizes={i: 100 for i in range(POOLS)})
    program(h, queue_limits={q: 40 for q in range(28, 32)})
    h.settle_axi()
    h.run(4)

    # the grant taken in the cycle that ends at M1 is stored in the cycle of the return
    h.begin("return_meets_grant")
    lose_place(h, 0, 20)
    h.read(queue_count(20), 1)
    h.settle_axi()
    meets = stat(h, "return meets increment")
    h.write(REG_QUEUE_RETURN, 20)
    to_write_edge(h)
    assert h.eligible_queues([20]) and h.eligible_ports([1])
    h.grant(1, 20)
    h.step()
    assert stat(h, "return meets increment") == meets + 1 and h.model.queue_count[20] == 1
    h.settle_axi()
    h.read(queue_count(20), 1)
    h.settle_axi()
    h.complete(1)
    h.run(8)
    h.read(queue_count(20), 0)
    h.settle_axi()
    h.end()

    # A completion taken in cycle m - 3 decrements its queue at the end of cycle m, the first cycle
    # of the return, which then waits one cycle. cpl_ready is low from cycle m to the return.
    h.begin("return_waits")
    lose_place(h, 2, 21)
    h.grant(3, 24)
    h.run(4)
    waits = stat(h, "return waits")
    h.write(REG_QUEUE_RETURN, 21)
    to_write_start(h)
    h.forced_completion = 3
    h.step()
    assert h.completion_hold is None
    h.run(2)
    assert h.model.return_pending == 1
    h.run(6)
    assert stat(h, "return waits") == waits + 1 and h.model.queue_count[21] == 0

    # A double error and an empty completion decrement no queue, so the return goes ahead at once.
    # The first return takes the place that its own completion leaves. With the bound that double
    # error counts only after the return is judged, so another one awaits a return first.
    if h.return_bound:
        lose_place(h, 0, 27)
    inject(h, LOST_MASK)
    h.run_until(lambda: h.eligible_queues([25]) and h.eligible_ports([5]), 40)
    h.grant(5, 25)
    h.run(4)
    h.write(REG_QUEUE_RETURN, 25)
    to_write_start(h)
    h.forced_completion = 5
    h.step()
    h.run(8)
    assert stat(h, "return waits") == waits + 1 and h.model.queue_count[25] == 0
    lose_place(h, 4, 26)
    h.write(REG_QUEUE_RETURN, 26)
    to_write_start(h)
    h.forced_completion = 6
    h.step()
    h.run(8)
    assert stat(h, "return waits") == waits + 1 and h.model.queue_count[26] == 0
    for queue in (21, 24, 25, 26):
        h.read(queue_count(queue), 0)
    if h.return_bound:
        h.write(REG_QUEUE_RETURN, 27, resp=OKAY)
        h.read(queue_count(27), 0)
    h.read(REG_ERR_STATUS, ERR_DOUBLE | ERR_EMPTY)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.end()

    # completions in every cycle, the last three before the return each decrementing a queue
    h.begin("return_back_to_back")
    lose_place(h, 7, 22)
    h.scheduler = random_scheduler(range(28, 32), range(8))
    h.run(40)
    h.scheduler = None
    h.consumer = random_consumer(1.0)
    h.run(4)
    waits = stat(h, "return waits")
    h.write(REG_QUEUE_RETURN, 22)
    h.run_until(lambda: h.model.return_pending, 40)
    ready = [h.step()["cpl_ready"] for _ in range(6)]
    assert ready == [0, 0, 0, 0, 1, 1] and stat(h, "return waits") == waits + 3, (ready, stat(h, "return waits"))
    h.drain()
    h.run(4)
    for queue in (22, 28, 29, 30, 31):
        h.read(queue_count(queue), 0)
    h.read(REG_ERR_STATUS, ERR_DOUBLE)
    h.write(REG_ERR_STATUS, ERR_DOUBLE)
    h.settle_axi()
    h.end()

    # Returns to an empty queue change nothing, and one that meets an increment leaves a count of 1.
    # With the bound, three double errors of queue 28 await a return first, and the returns take them.
    h.begin("return_count_zero")
    if h.return_bound:
        for _ in range(3):
            lose_place(h, 0, 28)
        h.write(REG_ERR_STATUS, ERR_DOUBLE)
        h.settle_axi()
    zero = stat(h, "return to a count of 0")
    meets = stat(h, "return to a count of 0 meets increment")
    h.write(REG_QUEUE_RETURN, 23)
    h.write(REG_QUEUE_RETURN, 23)
    h.read(queue_count(23), 0)
    h.settle_axi()
    h.run(4)
    assert stat(h, "return to a count of 0") == zero + 2
    h.write(REG_QUEUE_RETURN, 23)
    to_write_edge(h)
    assert h.eligible_queues([23]) and h.eligible_ports([0])
    h.grant(0, 23)
    h.step()
    assert stat(h, "return to a count of 0 meets increment") == meets + 1 and h.model.queue_count[23] == 1
    h.settle_axi()
    h.read(queue_count(23), 1)
    h.settle_axi()
    h.complete(0)
    h.run(8)
    h.read(queue_count(23), 0)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.end()
    h.run(4)


def part_return_core_reset(h):
    h.begin("return_core_reset")
    h.scheduler = None
    h.consumer = None
    program(h, port_limits={p: 16 for p in range(8)}, queue_limits={30: 4, 31: 40, 32: 40},
            pool_sizes={i: 64 for i in range(POOLS)})
    h.settle_axi()
    h.run(4)
    lose_place(h, 0, 30)
    h.scheduler = random_scheduler([31, 32], range(1, 8))
    h.run(30)
    h.scheduler = None
    h.consumer = random_consumer(1.0)
    h.run(3)

    # the return waits behind the completion of cycle m - 3 and meets a reset that begins at m + 1
    h.write(REG_QUEUE_RETURN, 30)
    to_write_start(h)
    h.drive["core_rst_n"] = 0
    h.run(3)
    assert h.model.return_pending and not h.model.core_reset
    h.step()
    assert h.model.return_pending and h.model.core_reset
    h.drive["core_rst_n"] = 1
    h.step()
    assert not h.model.return_pending
    h.run_until(lambda: h.model.core_run, 20)
    h.consumer = None
    h.settle_axi()
    h.run(8)

    # a write whose M1 falls in the first cycle of a reset is not performed
    h.to_phase(0)
    h.write(REG_QUEUE_RETURN, 31, resp=SLVERR)
    h.drive["core_rst_n"] = 0
    h.run(2)
    h.drive["core_rst_n"] = 1
    h.settle_axi()
    h.run_until(lambda: h.model.core_run, 20)
    h.run(6)
    h.read(queue_count(30), 0)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.end()
    h.run(4)


def part_return_above_queues(h):
    top = h.model.num_queues
    h.scheduler = None
    h.consumer = None
    h.to_phase(0)
    pulse_core_reset(h, 2, 0)
    h.begin("return_above_queues")
    program(h, port_limits={p: 16 for p in range(8)}, queue_limits={top - 1: 1, 63: 1, 31: 1},
            pool_sizes={i: 100 for i in range(POOLS)})
    h.settle_axi()
    h.run(4)
    for port, queue in ((0, top - 1), (1, 63), (2, 31)):
        lose_place(h, port, queue)
    if h.return_bound:
        for port, queue in ((4, top), (5, 127), (6, 110)):
            lose_unqueued_place(h, port, queue)

    # queue 127 is 95 without bit 5 and 63 without bit 6, and both hold a place
    ignored = stat(h, "return above NUM_QUEUES")
    for queue in (top, 127, 110):
        h.write(REG_QUEUE_RETURN, queue)
    h.settle_axi()
    h.run(6)
    assert stat(h, "return above NUM_QUEUES") == ignored + 3
    for queue in (top - 1, 63, 31):
        h.read(queue_count(queue), 1)
    for queue in (top, 127, 110):
        h.read(queue_count(queue), 0)
    h.settle_axi()

    # the completion of an event of queue 100 in the first cycle of a return decrements no queue
    waits = stat(h, "return waits")
    h.grant(3, 100, allow_break=True)
    h.run(4)
    h.write(REG_QUEUE_RETURN, top - 1)
    to_write_start(h)
    h.forced_completion = 3
    h.step()
    h.run(8)
    assert stat(h, "return waits") == waits and h.model.queue_count[top - 1] == 0
    h.write(REG_QUEUE_RETURN, 63)
    h.write(REG_QUEUE_RETURN, 31)
    h.settle_axi()
    h.run(4)
    for queue in (top - 1, 63, 31):
        h.read(queue_count(queue), 0)
    h.read(REG_ERR_STATUS, ERR_DOUBLE | ERR_INELIG_QUEUE | ERR_BAD_QUEUE)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.end()
    h.run(4)


# release 1.5: returns bounded by the double errors that await one

def events_held(h, queue):
    return sum(1 for port_list in h.pending for held, _ in port_list if held == queue)


# The write starts in an even cycle, so its address and data are taken at the end of the next one. A
# completion taken in that cycle is in its cycle 3 in the cycle that ends at M1.
def return_at_double(h, queue, port, resp):
    h.settle_axi()
    h.to_phase(0)
    h.write(REG_QUEUE_RETURN, queue, resp=resp)
    h.step()
    h.forced_completion = port
    h.step()
    assert h.completion_hold is None
    h.settle_axi()


# A locked queue at its limit, whose events the consumer holds, gets four stray returns. Each is refused,
# so the count stays at the limit, the bit stays low and no grant takes the queue past its limit.
def part_bound_limit_one(h, name, queue, port, limit, strays=()):
    late = ERR_INELIG_QUEUE | ERR_INELIG_PORT if h.model.scheduler_delay > 1 else 0
    h.scheduler = None
    h.consumer = None
    h.to_phase(0)
    pulse_core_reset(h, 2, 0)
    h.begin(name)
    program(h, port_limits={port: 16}, queue_limits={queue: limit}, pool_sizes={0: 2047})
    h.write(REG_CFG_LOCK, 1)
    h.read(REG_CFG_LOCK, 1)
    h.settle_axi()

    full = [False]

    def watch(outputs):
        assert events_held(h, queue) <= limit, f"{h.name} cycle {h.cycle}: queue {queue} holds more than {limit}"
        assert not (full[0] and outputs["elig_queue"] >> queue & 1), (
            f"{h.name} cycle {h.cycle}: queue {queue} shows its bit at its limit")
    h.watch = watch

    # a scheduler that keeps the contract fills the queue, and the consumer holds its events
    h.scheduler = queue_scheduler(queue, [port])
    h.run_until(lambda: events_held(h, queue) == limit, 60)
    h.run(8)
    assert h.model.queue_count[queue] == limit and not h.eligible_queues([queue])
    full[0] = True
    refused = stat(h, "return refused with none owed")
    for _ in range(4):
        h.write(REG_QUEUE_RETURN, queue, resp=SLVERR)
        h.read(queue_count(queue), limit)
    for stray in strays:
        h.write(REG_QUEUE_RETURN, stray, resp=SLVERR)
    h.read(REG_ERR_STATUS, lambda value: value & ~late == 0)
    h.settle_axi()
    h.run(8)
    assert stat(h, "return refused with none owed") == refused + 4 + len(strays)
    assert h.model.queue_count[queue] == limit and events_held(h, queue) == limit
    full[0] = False

    # completions free the places and the scheduler takes them again, never past the limit
    h.consumer = random_consumer(0.25)
    h.run(60)
    h.drain()
    h.watch = None
    h.run(4)
    h.read(queue_count(queue), 0)
    h.read(REG_CFG_LOCK, 1)
    h.read(REG_ERR_STATUS, lambda value: value & ~late == 0)
    h.settle_axi()
    h.end()
    h.run(4)


# two double errors are returned, and the third return finds none owed while queue 26 holds an event
def part_bound_returns(h):
    h.scheduler = None
    h.consumer = None
    h.begin("bound_two_returns")
    lose_place(h, 0, 24)
    lose_place(h, 1, 25)
    h.run_until(lambda: h.eligible_queues([26]) and h.eligible_ports([2]), 40)
    h.grant(2, 26)
    h.run(4)
    for queue in (24, 25, 26):
        h.read(queue_count(queue), 1)
    h.settle_axi()
    returned = stat(h, "return")
    h.write(REG_QUEUE_RETURN, 24, resp=OKAY)
    h.write(REG_QUEUE_RETURN, 25, resp=OKAY)
    h.read(queue_count(24), 0)
    h.read(queue_count(25), 0)
    h.write(REG_QUEUE_RETURN, 26, resp=SLVERR)
    h.read(queue_count(26), 1)
    h.settle_axi()
    h.run(6)
    assert stat(h, "return") == returned + 2 and h.model.queue_count[26] == 1
    h.complete(2)
    h.run(8)
    h.read(queue_count(26), 0)
    h.read(REG_ERR_STATUS, ERR_DOUBLE)
    h.write(REG_ERR_STATUS, ERR_DOUBLE)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.end()

    # A return taken at the edge at which the double error of queue 25 counts leaves one owed, for
    # queue 25, and the next one, with queue 26 holding an event, is refused.
    h.begin("bound_meets_double")
    lose_place(h, 0, 24)
    inject(h, LOST_MASK)
    h.run_until(lambda: h.eligible_queues([25]) and h.eligible_ports([1]), 40)
    h.grant(1, 25)
    h.run_until(lambda: h.eligible_queues([26]) and h.eligible_ports([2]), 40)
    h.grant(2, 26)
    h.run(4)
    meets = stat(h, "return taken as a double error counts")
    return_at_double(h, 24, 1, OKAY)
    assert stat(h, "return taken as a double error counts") == meets + 1 and h.model.returns_owed == 1
    h.write(REG_QUEUE_RETURN, 25, resp=OKAY)
    h.write(REG_QUEUE_RETURN, 26, resp=SLVERR)
    for queue, count in ((24, 0), (25, 0), (26, 1)):
        h.read(queue_count(queue), count)
    h.settle_axi()

    # a return judged with none owed at the edge at which a double error counts is refused, and that
    # double error is owed after it
    inject(h, LOST_MASK)
    h.run_until(lambda: h.eligible_queues([27]) and h.eligible_ports([3]), 40)
    h.grant(3, 27)
    h.run(4)
    refused = stat(h, "return refused as a double error counts")
    return_at_double(h, 27, 3, SLVERR)
    assert stat(h, "return refused as a double error counts") == refused + 1 and h.model.returns_owed == 1
    h.read(queue_count(27), 1)
    h.write(REG_QUEUE_RETURN, 27, resp=OKAY)
    h.write(REG_QUEUE_RETURN, 26, resp=SLVERR)
    h.read(queue_count(27), 0)
    h.read(queue_count(26), 1)
    h.settle_axi()
    h.complete(2)
    h.run(8)
    h.read(queue_count(26), 0)
    h.read(REG_ERR_STATUS, ERR_DOUBLE)
    h.write(REG_ERR_STATUS, ERR_DOUBLE)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.end()
    h.run(4)


def part_bound_core_reset(h):
    h.scheduler = None
    h.consumer = None
    h.begin("bound_core_reset")

    def setup():
        program(h, port_limits={0: 16, 1: 16}, queue_limits={33: 4}, pool_sizes={0: 64})
        h.settle_axi()
        h.run(4)
    setup()
    lose_place(h, 0, 33)
    h.read(queue_count(33), 1)
    h.settle_axi()
    h.to_phase(0)
    pulse_core_reset(h, 2, 0)
    setup()
    h.run_until(lambda: h.eligible_queues([33]) and h.eligible_ports([1]), 40)
    h.grant(1, 33, pool=0)
    h.run(4)
    h.write(REG_QUEUE_RETURN, 33, resp=SLVERR)
    h.read(queue_count(33), 1)
    h.settle_axi()
    h.complete(1)
    h.run(8)
    h.read(queue_count(33), 0)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.end()
    h.run(4)


def part_bound_cfg_reset(h, cfg_reset):
    h.scheduler = None
    h.consumer = None
    h.to_phase(0)
    pulse_core_reset(h, 2, 0)
    h.begin("bound_cfg_reset")
    program(h, port_limits={0: 16, 1: 16}, queue_limits={12: 4, 13: 4}, pool_sizes={0: 64})
    h.settle_axi()
    h.run(4)
    lose_place(h, 0, 12)
    h.run_until(lambda: h.eligible_queues([13]) and h.eligible_ports([1]), 40)
    h.grant(1, 13, pool=0)
    h.read(queue_count(12), 1)
    h.settle_axi()
    cfg_reset(12)
    h.write(REG_QUEUE_RETURN, 12, resp=OKAY)
    h.write(REG_QUEUE_RETURN, 13, resp=SLVERR)
    h.read(queue_count(12), 0)
    h.read(queue_count(13), 1)
    h.settle_axi()
    h.complete(1)
    h.run(8)
    h.read(queue_count(13), 0)
    h.read(REG_ERR_STATUS, ERR_DOUBLE)
    h.write(REG_ERR_STATUS, ERR_DOUBLE)
    h.settle_axi()
    h.end()
    h.run(4)

    # Double errors under traffic until the owed count has stopped at 255 and dropped one. Each
    # INJECT_ARM write arms one stored grant, and the lost places spread over 16 queues.
    h.begin("bound_saturates")
    program(h, port_limits={p: 16 for p in range(16)}, queue_limits={q: 40 for q in range(40, 56)},
            pool_sizes={i: 2047 for i in range(POOLS)})
    h.write(REG_INJECT_LO, 0)
    h.write(REG_INJECT_HI, LOST_MASK >> 32)
    h.settle_axi()
    first = len(h.model.lost)
    goal = stat(h, "double") + 256
    start_traffic(h, range(40, 56), range(16), min_age=2)
    while stat(h, "double") < goal:
        if not h.write_ops:
            h.write(REG_INJECT_ARM, 1)
        h.step()
    h.write_ops.clear()
    h.settle_axi()
    h.write(REG_INJECT_ARM, 0)
    h.drain()
    h.run(4)
    places = h.model.lost[first:]
    assert h.model.returns_owed == 255 and len(places) >= 256 and stat(h, "double error beyond 255 owed")
    h.read(REG_ECC_LOG, lambda value: (value >> 8) & 0xFF == 0xFF)
    for queue in places[:255]:
        h.write(REG_QUEUE_RETURN, queue, resp=OKAY)
    h.settle_axi()
    h.run(6)
    assert h.model.returns_owed == 0
    h.write(REG_QUEUE_RETURN, places[255], resp=SLVERR)
    h.settle_axi()
    h.run(6)
    for queue in sorted(set(places)):
        h.read(queue_count(queue), h.model.queue_count[queue])
    h.settle_axi()
    assert sum(h.model.queue_count) == len(places) - 255
    h.write(REG_ERR_STATUS, 0x1FF)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.end()
    h.run(4)


# runs with other parameters, written to a folder of their own

def run_queues96(h):
    top = h.model.num_queues
    h.power_up()
    h.read(REG_ID, h.model.id_value)
    h.read(REG_CONFIG, top | (64 << 8) | (2 << 16))
    for q in range(128):
        h.write(queue_limit(q), 8 + q % 8)
    program(h, port_limits={p: 16 for p in range(NUM_PORTS)}, pool_sizes={i: 400 for i in range(POOLS)})
    h.settle_axi()

    # limits at and above NUM_QUEUES ignore the write and read 0, as do their counts
    for q in range(128):
        h.read(queue_limit(q), 8 + q % 8 if q < top else 0)
    for q in range(top - 2, 128):
        h.read(queue_count(q), 0)
    h.settle_axi()

    # every queue below NUM_QUEUES under full traffic, which never picks a queue above it
    h.scheduler = random_scheduler()
    h.run_until(lambda: h.outstanding() >= 48, 200)
    h.consumer = random_consumer(1.0)
    h.run(40)
    h.window = True
    start = h.cycle
    for q in range(0, top, 5):
        h.read(queue_count(q))
    h.run_until(lambda: h.cycle - start >= 600, 700)
    h.window = False
    assert h.window_grants == h.window_cycles and h.window_completions == h.window_cycles
    h.settle_axi()
    h.drain()
    assert not h.model.queue_count[top - 1] and h.grants > 600
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()

    # A grant to every queue at and above NUM_QUEUES, on an eligible port. It sets ERR_STATUS bits 0
    # and 3, is stored and released with its queue, and changes only its port's count.
    bad = ERR_INELIG_QUEUE | ERR_BAD_QUEUE
    for q in range(top, 128):
        port = q % NUM_PORTS
        released = len(h.releases)
        assert h.eligible_ports([port]) and not h.eligible_queues([q])
        h.grant(port, q, pool=q % POOLS, allow_break=True)
        h.run(3)
        h.read(REG_ERR_STATUS, bad)
        h.read(queue_count(q), 0)
        h.read(port_count(port), 1)
        h.write(REG_ERR_STATUS, bad)
        h.settle_axi()
        h.complete(port)
        h.run(8)
        assert [record_fields(r)["queue"] for r in h.releases[released:]] == [q]
        h.read(port_count(port), 0)
        h.read(REG_ERR_STATUS, 0)
        h.settle_axi()

    # the same on a port whose bit is low sets bit 1 too
    h.write(port_limit(63), 0)
    h.settle_axi()
    h.run(4)
    h.grant(63, 127, pool=7, allow_break=True)
    h.run(3)
    h.read(REG_ERR_STATUS, bad | ERR_INELIG_PORT)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.settle_axi()
    h.complete(63)
    h.run(8)
    h.write(port_limit(63), 16)
    h.settle_axi()

    # sixteen such grants fill a port, whose bit falls on the way, and the next is dropped and logged
    # with its queue
    for i in range(16):
        h.grant(40, top + i, pool=i % POOLS, allow_break=True)
    h.grant(40, 125, pool=5, allow_break=True)
    h.run(4)
    h.read(port_count(40), 16)
    h.read(REG_DROP_LOG, 1 | (125 << 8) | (5 << 16) | (40 << 24))
    h.read(REG_ERR_STATUS, bad | ERR_INELIG_PORT | ERR_DROP)
    h.settle_axi()
    released = len(h.releases)
    for i in range(16):
        h.complete(40, wait=False)
    h.run_until(lambda: h.completion_hold is None, 60)
    h.run(8)
    assert [record_fields(r)["queue"] for r in h.releases[released:]] == list(range(top, top + 16))
    h.read(port_count(40), 0)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.settle_axi()

    # Check bits 0, 2 and 3 flipped decode as a single error at position 13, which inverts queue bit
    # 5, so queues 64 to 95 pair with 96 to 127. The completion then decrements the partner only if
    # the partner lies below NUM_QUEUES. Queues 68 and 70 have one place, so a count left behind
    # keeps their bits low.
    h.write(queue_limit(68), 1)
    h.write(queue_limit(70), 1)
    h.write(REG_INJECT_LO, 0)
    h.write(REG_INJECT_HI, ((1 << 58) | (1 << 60) | (1 << 61)) >> 32)
    h.settle_axi()
    h.model.allow_wrap = True
    counts = ((100, False, COUNT_MASK), (68, True, 0), (70, False, 1), (102, False, 0))
    if h.revision >= 3:
        # queue 68 stays at 0, and then keeps the place of its own event, whose decrement goes to 100
        counts = ((100, False, 0), (68, True, 1), (70, False, 1), (102, False, 0))
    for queue, low_bit, count in counts:
        h.write(REG_INJECT_ARM, 1)
        h.run_until(lambda: h.model.inject_arm, 20)
        if queue < top and not low_bit:
            h.run_until(lambda: h.eligible_queues([queue]), 20)
        h.grant(9, queue, pool=2, allow_break=queue >= top or low_bit)
        h.complete(9)
        h.run(8)
        h.read(queue_count(68 if queue in (100, 68) else 70), count)
        h.settle_axi()
        h.run(20)
    h.model.allow_wrap = False
    h.write(REG_INJECT_HI, 0)
    h.read(REG_ECC_LOG, 4)
    h.read(REG_ERR_STATUS, ERR_INELIG_QUEUE | ERR_BAD_QUEUE | ERR_SINGLE)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.settle_axi()

    # a double error on a queue above NUM_QUEUES pops its port and releases nothing
    inject(h, (1 << 51) | (1 << 53))
    released = len(h.releases)
    record = h.grant(11, 110, pool=3, allow_break=True)
    h.complete(11)
    h.run(10)
    assert len(h.releases) == released
    h.read(REG_ECC_HANDLE, record_fields(record)["handle"])
    h.read(port_count(11), 0)
    h.read(queue_count(110), 0)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.settle_axi()

    # the top queue fills to its limit under back-to-back grants and its neighbour stays low
    h.write(queue_limit(top - 1), 3)
    h.settle_axi()
    h.run(4)
    for i in range(3):
        assert h.eligible_queues([top - 1])
        h.grant(12, top - 1)
    h.run(3)
    assert not h.eligible_queues([top - 1])
    h.read(queue_count(top - 1), 3)
    h.read(REG_ERR_STATUS, 0)
    h.settle_axi()
    h.drain()
    h.run(12)
    h.read(queue_count(top - 1), 0)
    h.settle_axi()
    h.run(4)
    if h.revision >= 2:
        part_lock_queues(h)
    if h.revision >= 3:
        part_return_above_queues(h)
    if h.return_bound:
        part_bound_limit_one(h, "bound_queues96", top - 1, 30, 1, strays=(top, 127))


# The scheduler decides on the bits of two cycles back, so a queue or port takes up to ELIG_RESERVE
# grants after its last high bit. Grants on a bit that fell in the cycle before are legal for it, and
# the block flags them in ERR_STATUS as usual.
def run_reserve3(h):
    reserve = h.model.elig_reserve
    assert h.model.scheduler_delay == 2
    h.power_up()
    h.read(REG_CONFIG, 128 | (64 << 8) | (reserve << 16))
    program(h, port_limits={p: 16 for p in range(16)}, pool_sizes={i: 400 for i in range(POOLS)})
    h.settle_axi()

    def only(queues, ports):
        def choose(h):
            eligible_queues = h.eligible_queues(queues)
            eligible_ports = h.eligible_ports(ports)
            if not eligible_queues or not eligible_ports:
                return None
            return h.record(h.rng.choice(eligible_ports), h.rng.choice(eligible_queues))
        return choose

    # back-to-back grants to one queue, then to one port, fill it to its limit at most
    for queue, limit in ((10, 0), (11, 1), (12, 2), (13, 3), (14, 4), (15, 7), (16, 40)):
        h.write(queue_limit(queue), limit)
        h.settle_axi()
        h.scheduler = only([queue], range(16))
        h.consumer = None
        h.run(60)
        assert h.model.queue_count[queue] == (limit if limit >= reserve - 1 else 0), (queue, h.model.queue_count[queue])
        h.read(queue_count(queue))
        h.settle_axi()
        h.drain()
    program(h, queue_limits={q: 300 for q in range(32)})
    for port, limit in ((20, 1), (21, 2), (22, 3), (23, 9), (24, 16), (25, 40)):
        h.write(port_limit(port), limit)
        h.settle_axi()
        h.scheduler = only(range(32), [port])
        h.consumer = None
        h.run(60)
        assert h.model.port_count[port] == (min(limit, ENTRIES) if limit >= reserve - 1 else 0), port
        h.read(port_count(port))
        h.settle_axi()
        h.drain()

    # sparse grants, and completions that free room while grants arrive
    for rate in (0.5, 0.3):
        program(h, queue_limits={q: 2 + q % 6 for q in range(32)},
                port_limits={p: 2 + p % 15 for p in range(16)})
        h.settle_axi()
        start_traffic(h, range(32), range(16), rate=rate, complete_rate=0.4, min_age=10)
        h.run(600)
        h.drain()

    # limits lowered below the count, set to 0 and raised again under full traffic
    program(h, queue_limits={q: 12 for q in range(16)}, port_limits={p: 16 for p in range(16)})
    h.settle_axi()
    start_traffic(h, range(16), range(16), complete_rate=0.6, min_age=20)
    h.run(200)
    for queue, port, limit in ((2, 3, 2), (4, 5, 0), (6, 7, 1), (8, 9, 3)):
        h.write(queue_limit(queue), limit)
        h.write(port_limit(port), limit)
    h.settle_axi()
    h.run(300)
    program(h, queue_limits={q: 12 for q in range(16)}, port_limits={p: 16 for p in range(16)})
    h.settle_axi()
    h.run(300)

    # full rate over many queues with one place left on some, then everything drains
    program(h, queue_limits={q: 3 + q % 5 for q in range(64)}, port_limits={p: 3 + p % 14 for p in range(64)})
    h.settle_axi()
    h.window = True
    start_traffic(h, range(64), range(64), min_age=4)
    h.run(800)
    h.window = False
    h.drain()
    h.run(12)
    for q in range(0, 64, 7):
        h.read(queue_count(q), 0)
    h.read(REG_ERR_STATUS)
    h.write(REG_ERR_STATUS, 0x1FF)
    h.settle_axi()

    # idle queues and ports with one place alternate in step under the shared phase
    program(h, queue_limits={q: reserve - 1 for q in range(64, 72)}, port_limits={p: reserve - 1 for p in range(40, 44)})
    h.settle_axi()
    h.run(40)
    h.scheduler = only(range(64, 72), range(40, 44))
    h.consumer = random_consumer(0.5)
    h.run(200)
    h.drain()
    h.read(REG_ERR_STATUS)
    h.settle_axi()
    h.run(4)
    if h.revision >= 3:
        part_recover(h, "recover_reserve3", 21, 6, 2)
    if h.return_bound:
        part_bound_limit_one(h, "bound_reserve3", 22, 7, 2)


# long mixed traffic from one seed: grants, completions, stalls, limit and pool writes, reads, resets,
# contract breaks and injected errors
def random_limit(rng, ceiling):
    pick = rng.random()
    if pick < 0.05:
        return 0
    if pick < 0.25:
        return rng.randint(1, 3)
    if pick < 0.75:
        return rng.randint(4, 20)
    if pick < 0.95:
        return rng.randint(21, ceiling)
    return rng.randrange(COUNT_MASK + 1)


def random_mask(rng):
    kind = rng.randrange(6)
    if kind == 0:
        bits = [rng.randrange(48, 63)]
    elif kind == 1:
        bits = rng.sample(range(48, 63), 2)
    elif kind == 2:
        bits = rng.sample(range(48, 63), 3)
    elif kind == 3:
        bits = [rng.choice([rng.randrange(48), 63])]
    elif kind == 4:
        bits = [rng.randrange(48, 63), rng.randrange(64)]
    else:
        bits = rng.sample(range(64), rng.randint(1, 6))
    mask = 0
    for bit in bits:
        mask |= 1 << bit
    return mask


def run_random(h, cycles):
    rng = h.rng
    h.model.allow_wrap = True
    h.power_up()

    # a core reset clears every limit, so a few dozen queues and ports are programmed again after it
    def configure():
        program(h, queue_limits={q: random_limit(rng, 64) for q in rng.sample(range(128), rng.randint(8, 32))},
                port_limits={p: random_limit(rng, 40) for p in rng.sample(range(NUM_PORTS), rng.randint(4, 16))},
                pool_sizes={i: rng.choice([1, 4, 30, 300, 2047]) for i in range(POOLS)})

    def traffic():
        stall = rng.choice([0.0, 0.0, 0.1, 0.5, 0.9])
        hold = rng.choice([0.0, 0.0, 0.2, 0.8])
        h.release_ready = lambda h: int(h.rng.random() >= stall)
        h.credit_ready = lambda h: int(h.rng.random() >= hold)
        queues = None if rng.random() < 0.5 else rng.sample(range(128), rng.randint(1, 24))
        ports = None if rng.random() < 0.5 else rng.sample(range(NUM_PORTS), rng.randint(1, 12))
        h.scheduler = random_scheduler(queues, ports, rng.choice([1.0, 1.0, 0.6, 0.2]))
        h.consumer = random_consumer(rng.choice([1.0, 0.8, 0.4, 0.1]), rng.choice([0, 2, 10, 40]))

    def register_reads():
        for _ in range(rng.randint(1, 6)):
            kind = rng.randrange(5)
            if kind == 0:
                h.read(queue_count(rng.randrange(128)))
            elif kind == 1:
                h.read(port_count(rng.randrange(NUM_PORTS)))
            elif kind == 2:
                h.read(pool_credit(rng.randrange(POOLS)))
            elif kind == 3:
                h.read(rng.choice([REG_ERR_STATUS, REG_DROP_LOG, REG_EMPTY_LOG, REG_ECC_LOG, REG_PARITY_LOG,
                                   REG_OVERFLOW_LOG, REG_ECC_HANDLE, REG_INJECT_ARM]))
            else:
                h.write(REG_ERR_STATUS, rng.randrange(0x200), strobe=rng.choice([0x1, 0x2, 0x3, 0xF]))

    def limit_writes():
        for _ in range(rng.randint(1, 8)):
            strobe = rng.choice([0xF, 0xF, 0x1, 0x2])
            if rng.random() < 0.6:
                h.write(queue_limit(rng.randrange(128)), random_limit(rng, 64) | (rng.randrange(1 << 21) << 11), strobe)
            else:
                h.write(port_limit(rng.randrange(NUM_PORTS)), random_limit(rng, 40), strobe)

    def contract_break():
        if rng.random() < 0.5:
            low_queues = [q for q in range(128) if not h.eligible_queues([q])]
            if low_queues and h.completion_hold is None:
                h.grant(rng.randrange(NUM_PORTS), rng.choice(low_queues), allow_break=True)
        elif h.completion_hold is None:
            h.forced_completion = rng.randrange(NUM_PORTS)
            h.step()

    def drain():
        h.consumer = None
        h.release_ready = lambda h: 1
        h.drain(3000)

    def cfg_reset():
        h.settle_axi()
        h.to_phase(0)
        h.drive["cfg_rst_n"] = 0
        h.axi_hold = True
        h.run_until(lambda: h.model.cfg_reset, 20)
        h.run(rng.randint(1, 20))
        h.drive["cfg_rst_n"] = 1
        h.run_until(lambda: h.model.cfg_reset == 0, 20)
        h.axi_hold = False

    configure()
    traffic()
    actions = ["traffic"] * 6 + ["reads"] * 3 + ["limits"] * 4 + ["inject"] * 3 + ["break"] * 2
    actions += ["pools", "drain", "core reset", "cfg reset"]
    if h.revision >= 2:
        actions.append("lock")
    if h.revision >= 3:
        actions += ["return"] * 2
    while h.cycle < cycles:
        action = rng.choice(actions)
        if action == "traffic":
            traffic()
        elif action == "reads":
            register_reads()
        elif action == "limits":
            limit_writes()
        elif action == "pools":
            h.write(pool_size(rng.randrange(POOLS)), rng.choice([0, 1, 3, 50, 2047]))
        elif action == "inject":
            inject(h, random_mask(rng))
        elif action == "break":
            contract_break()
        elif action == "drain":
            drain()
            traffic()
        elif action == "core reset":
            h.settle_axi()
            pulse_core_reset(h, rng.randint(1, 6), rng.randrange(2))
            configure()
        elif action == "lock":
            h.write(REG_CFG_LOCK, 1)
        elif action == "return":
            if h.model.lost:
                h.write(REG_QUEUE_RETURN, h.model.lost.pop(0))
            elif h.return_bound:
                h.write(REG_QUEUE_RETURN, rng.randrange(128))
        else:
            cfg_reset()
        h.run(rng.randint(5, 120))
    h.settle_axi()
    drain()
    h.credit_ready = lambda h: 1
    h.run(20)
    for address in (REG_ERR_STATUS, REG_DROP_LOG, REG_EMPTY_LOG, REG_ECC_LOG, REG_PARITY_LOG, REG_OVERFLOW_LOG):
        h.read(address)
    h.settle_axi()
    h.run(4)


RUNS = {
    "workload": (run_workload, 1),
    "core_reset": (run_core_reset, 2),
    "cfg_reset": (run_cfg_reset, 3),
    "grant_errors": (run_grant_errors, 4),
    "ecc_errors": (run_ecc_errors, 5),
    "limits": (run_limits, 6),
    "back_to_back": (run_back_to_back, 7),
    "bypass": (run_bypass, 8),
    "stalls": (run_stalls, 9),
    "axi_race": (run_axi_race, 10),
    "registers": (run_registers, 11),
    "queue_sweep": (run_queue_sweep, 12),
}

# The parameter runs are not part of the sign-off bench, so they may run past MAX_CYCLES, as
# reserve3 does with the tests of the return bound.
PARAMETER_RUNS = {
    "queues96": (run_queues96, 13, {"num_queues": 96, "max_cycles": 2 * MAX_CYCLES}),
    "reserve3": (run_reserve3, 14, {"elig_reserve": 3, "scheduler_delay": 2, "max_cycles": 2 * MAX_CYCLES}),
}
RANDOM_LIMIT = 60000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="folder of the case files, tests/cases or tests/cases/revN by default")
    parser.add_argument("--revision", type=int, choices=(1, 2, 3), default=1, help="revision of the block")
    parser.add_argument("--return-bound", action="store_true",
                        help="revision 3 with queue returns bounded by the double errors owed (release 1.5)")
    parser.add_argument("--stats", action="store_true", help="print event counts of each run")
    parser.add_argument("--random", type=int, metavar="SEED", help="write the random run of this seed only")
    parser.add_argument("--cycles", type=int, default=20000, help="length of the random run")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    if args.return_bound and args.revision != 3:
        parser.error("--return-bound needs --revision 3")
    if args.out is None:
        args.out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        if args.return_bound:
            args.out = os.path.join(args.out, "bound")
        elif args.revision >= 2:
            args.out = os.path.join(args.out, f"rev{args.revision}")
    if args.random is not None:
        assert 0 < args.cycles <= RANDOM_LIMIT, f"a random run takes 1 to {RANDOM_LIMIT} cycles"
        name = f"random_{args.random}"
        h = Harness(name, args.random, max_cycles=RANDOM_LIMIT + 5000, revision=args.revision,
                    return_bound=args.return_bound)
        if h.options:
            h.options += f" --random {args.random} --cycles {args.cycles}"
        run_random(h, args.cycles)
        os.makedirs(args.out, exist_ok=True)
        path = h.write_file(args.out, args.random)
        print(f"{name}: seed {args.random}, {len(h.lines)} cycles, {h.grants} grants, {h.completions} completions "
              f"-> {os.path.relpath(path)}")
        print_stats(h, args.stats)
        return
    names = args.runs or list(RUNS) + list(PARAMETER_RUNS)
    written = set()
    read = set()
    begun = set()
    for name in names:
        if name in PARAMETER_RUNS:
            function, seed, parameters = PARAMETER_RUNS[name]
            directory = os.path.join(args.out, "params")
        else:
            function, seed = RUNS[name]
            parameters = {}
            directory = args.out
        os.makedirs(directory, exist_ok=True)
        h = Harness(name, seed, revision=args.revision, return_bound=args.return_bound, **parameters)
        function(h)
        if name == "workload" and args.revision >= 2:
            check_lock_leaves_core(h, function, seed)
        path = h.write_file(directory, seed)
        if name in RUNS:
            written |= h.written
            read |= h.read_addresses
        begun |= h.tests_begun
        print(f"{name}: {len(h.lines)} cycles, {h.grants} grants, {h.completions} completions -> {os.path.relpath(path)}")
        print_stats(h, args.stats)
    if not args.runs:
        report_register_coverage(written, read, args.revision)
        if args.revision >= 2:
            missing = sorted(set(directed_tests(args.revision, args.return_bound)) - begun)
            assert not missing, "directed tests never run: " + " ".join(missing)
            write_directed_index(args.out, args.revision, args.return_bound)


# the same run with a lock write that leaves LOCK clear must give the same core outputs, cycle by cycle
def check_lock_leaves_core(h, function, seed):
    shadow = Harness(h.name, seed, revision=h.revision, return_bound=h.return_bound)
    shadow.lock_data = 0
    function(shadow)
    assert len(shadow.core_trace) == len(h.core_trace), (len(shadow.core_trace), len(h.core_trace))
    for cycle, (locked, unlocked) in enumerate(zip(h.core_trace, shadow.core_trace)):
        assert locked == unlocked, f"{h.name}: the lock changes the core outputs in cycle {cycle}"
    print(f"{h.name}: core outputs of all {len(h.core_trace)} cycles equal those of the run without the lock")


# Revision 3 lists the tests of the queue return, which must fail on revision 2, and release 1.5 those
# of the bound, which must fail on release 1.4. The carried tests are judged by each run's result.
def write_directed_index(directory, revision, return_bound=False):
    tests = BOUND if return_bound else REPAIR if revision >= 3 else DIRECTED
    options = " --return-bound" if return_bound else ""
    path = os.path.join(directory, "directed.txt")
    with open(path, "w") as handle:
        handle.write(f"# generated by {COMMAND} --revision {revision}{options}; do not edit\n")
        handle.write("# number, run, name and what the test shows\n")
        for name, (number, run, text) in sorted(tests.items(), key=lambda item: item[1][0]):
            handle.write(f"{number} {run} {name} {text}\n")
    print(f"directed tests: {len(tests)} -> {os.path.relpath(path)}")


def print_stats(h, enabled):
    if enabled:
        for key in sorted(h.model.stats):
            print(f"    {key}: {h.model.stats[key]}")


def report_register_coverage(written, read, revision):
    readable = [a for a in range(0, 0x1000, 4) if register_mapped(a, revision)]
    writable = [REG_ERR_STATUS, REG_INJECT_LO, REG_INJECT_HI, REG_INJECT_ARM]
    if revision >= 2:
        writable.append(REG_CFG_LOCK)
    if revision >= 3:
        writable.append(REG_QUEUE_RETURN)
    writable += [pool_size(i) for i in range(POOLS)]
    writable += [queue_limit(q) for q in range(128)] + [port_limit(p) for p in range(NUM_PORTS)]
    missing_read = [a for a in readable if a not in read]
    missing_write = [a for a in writable if a not in written]
    print(f"registers read {len(readable) - len(missing_read)}/{len(readable)}, "
          f"written {len(writable) - len(missing_write)}/{len(writable)}")
    assert not missing_read, "never read: " + " ".join(f"{a:#05x}" for a in missing_read)
    assert not missing_write, "never written: " + " ".join(f"{a:#05x}" for a in missing_write)


if __name__ == "__main__":
    main()
