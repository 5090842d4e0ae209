from collections import deque

NUM_PORTS = 64
ENTRIES = 16
POOLS = 8
FIFO_DEPTH = 8
COUNT_MASK = 0x7FF

INPUTS = [
    ("core_rst_n", 1), ("cfg_rst_n", 1), ("cfg_phase", 1), ("scan_en", 1), ("scan_in", 8),
    ("grant_valid", 1), ("grant_data", 64),
    ("release_ready", 1),
    ("cpl_valid", 1), ("cpl_port", 6),
    ("credit_ready", 1),
    ("s_axi_awvalid", 1), ("s_axi_awaddr", 12), ("s_axi_awprot", 3),
    ("s_axi_wvalid", 1), ("s_axi_wdata", 32), ("s_axi_wstrb", 4),
    ("s_axi_bready", 1),
    ("s_axi_arvalid", 1), ("s_axi_araddr", 12), ("s_axi_arprot", 3),
    ("s_axi_rready", 1),
]

OUTPUTS = [
    ("scan_out", 8), ("grant_ready", 1), ("elig_queue", 128), ("elig_port", 64),
    ("release_valid", 1), ("release_data", 64), ("cpl_ready", 1),
    ("credit_valid", 1), ("credit_pool", 3), ("credit_count", 11),
    ("s_axi_awready", 1), ("s_axi_wready", 1), ("s_axi_bvalid", 1), ("s_axi_bresp", 2),
    ("s_axi_arready", 1), ("s_axi_rvalid", 1), ("s_axi_rdata", 32), ("s_axi_rresp", 2),
]

# register map
ID_VALUE = 0x43514D01
ID_VALUES = {1: ID_VALUE, 2: 0x43514D02, 3: 0x43514D03}
REG_ID = 0x000
REG_CONFIG = 0x004
REG_ERR_STATUS = 0x008
REG_INJECT_LO = 0x00C
REG_INJECT_HI = 0x010
REG_INJECT_ARM = 0x014
REG_DROP_LOG = 0x018
REG_EMPTY_LOG = 0x01C
REG_ECC_LOG = 0x020
REG_PARITY_LOG = 0x024
REG_OVERFLOW_LOG = 0x028
REG_ECC_HANDLE = 0x02C
REG_CFG_LOCK = 0x030
REG_QUEUE_RETURN = 0x034
REG_POOL_SIZE = 0x100
REG_POOL_CREDIT = 0x140
REG_QUEUE_LIMIT = 0x400
REG_QUEUE_COUNT = 0x600
REG_PORT_LIMIT = 0x800
REG_PORT_COUNT = 0x900

OKAY = 0
SLVERR = 2

# status bits
ERR_INELIG_QUEUE = 1 << 0
ERR_INELIG_PORT = 1 << 1
ERR_DROP = 1 << 2
ERR_BAD_QUEUE = 1 << 3
ERR_EMPTY = 1 << 4
ERR_SINGLE = 1 << 5
ERR_DOUBLE = 1 << 6
ERR_PARITY = 1 << 7
ERR_OVERFLOW = 1 << 8

# axi engine states
IDLE, WR1, WRESP, RD1, RD2, RRESP = range(6)

DATA_POSITIONS = (3, 5, 6, 7, 9, 10, 11, 12, 13, 14)


def parity(value):
    return bin(value).count("1") & 1


def make_record(port, queue, pool, flow_hash, handle):
    return (port << 58) | (queue << 51) | (pool << 48) | (flow_hash << 32) | handle


def record_fields(record):
    return {
        "port": (record >> 58) & 0x3F,
        "queue": (record >> 51) & 0x7F,
        "pool": (record >> 48) & 0x7,
        "hash": (record >> 32) & 0xFFFF,
        "handle": record & 0xFFFFFFFF,
    }


def hamming_checks(data):
    checks = 0
    for index, k in enumerate((1, 2, 4, 8)):
        bit = 0
        for i, position in enumerate(DATA_POSITIONS):
            if position & k:
                bit ^= (data >> i) & 1
        checks |= bit << index
    return checks


def encode_entry(record):
    data = (record >> 48) & 0x3FF
    checks = hamming_checks(data)
    ecc = checks | ((parity(data) ^ parity(checks)) << 4)
    entry = record & ((1 << 58) - 1)
    entry |= ecc << 58
    entry |= parity(entry & ((1 << 48) - 1)) << 63
    return entry


def decode_entry(entry):
    data = (entry >> 48) & 0x3FF
    ecc = (entry >> 58) & 0x1F
    syndrome_bits = (ecc & 0xF) ^ hamming_checks(data)
    syndrome = 0
    for index, k in enumerate((1, 2, 4, 8)):
        if (syndrome_bits >> index) & 1:
            syndrome += k
    overall = parity(data) ^ parity(ecc)
    single = False
    double = False
    if overall == 0 and syndrome != 0:
        double = True
    elif overall == 1:
        if syndrome == 15:
            double = True
        else:
            single = True
            if syndrome in DATA_POSITIONS:
                data ^= 1 << DATA_POSITIONS.index(syndrome)
    parity_error = ((entry >> 63) & 1) != parity(entry & ((1 << 48) - 1))
    corrected = (entry & ((1 << 48) - 1)) | (data << 48)
    return corrected, single, double, parity_error


def saturate(count):
    return count if count >= 255 else count + 1


def register_mapped(address, revision=1):
    address &= 0xFFC
    if address <= REG_ECC_HANDLE:
        return True
    if revision >= 2 and address == REG_CFG_LOCK:
        return True
    if revision >= 3 and address == REG_QUEUE_RETURN:
        return True
    if REG_POOL_SIZE <= address < REG_POOL_SIZE + 4 * POOLS:
        return True
    if REG_POOL_CREDIT <= address < REG_POOL_CREDIT + 4 * POOLS:
        return True
    if REG_QUEUE_LIMIT <= address < REG_QUEUE_COUNT + 4 * 128:
        return True
    if REG_PORT_LIMIT <= address < REG_PORT_COUNT + 4 * NUM_PORTS:
        return True
    return False


# registers that refuse writes while CFG_LOCK is set, QUEUE_LIMIT of every q up to 127 included
def register_locked(address):
    address &= 0xFFC
    if REG_INJECT_LO <= address <= REG_INJECT_ARM:
        return True
    if REG_POOL_SIZE <= address < REG_POOL_SIZE + 4 * POOLS:
        return True
    if REG_QUEUE_LIMIT <= address < REG_QUEUE_LIMIT + 4 * 128:
        return True
    return REG_PORT_LIMIT <= address < REG_PORT_LIMIT + 4 * NUM_PORTS


class ContractError(AssertionError):
    pass


class CqmModel:
    def __init__(self, num_queues=128, elig_reserve=2, scheduler_delay=1, revision=1, return_bound=False):
        assert 96 <= num_queues <= 128
        assert elig_reserve >= scheduler_delay + 1
        assert revision in ID_VALUES
        assert revision >= 3 or not return_bound
        self.revision = revision
        self.return_bound = return_bound
        self.id_value = ID_VALUES[revision]
        self.num_queues = num_queues
        self.elig_reserve = elig_reserve
        self.scheduler_delay = scheduler_delay
        self.cycle = 0
        self.allow_break = False
        self.allow_wrap = False

        # reset synchronizers start unknown
        self.core_sync = [None, None, None]
        self.core_reset = None
        self.core_reset_last = None
        self.core_known = False
        self.cfg_sync = [None, None]
        self.cfg_reset = None
        self.cfg_known = False

        self._reset_core()
        self._reset_cfg()
        self.core_ok = None

        self._reset_checks()
        self.stats = {}
        self.decided_elig = deque([(0, 0)] * scheduler_delay, maxlen=scheduler_delay)

    # state

    def _reset_checks(self):
        depth = 3 + self.scheduler_delay
        self.limit_history = [[0] * self.num_queues for _ in range(depth)]
        self.port_limit_history = [[0] * NUM_PORTS for _ in range(depth)]
        self.queue_broken = [False] * self.num_queues
        self.port_broken = [False] * NUM_PORTS

    def _reset_core(self):
        nq = self.num_queues
        self.phase_q = 0
        self.queue_count = [0] * nq
        self.port_count = [0] * NUM_PORTS
        self.queue_limit = [0] * nq
        self.port_limit = [0] * NUM_PORTS
        self.elig_queue = 0
        self.elig_port = 0
        self.elig_queue_sampled = 0
        self.elig_port_sampled = 0
        self.g1 = None
        self.c1 = None
        self.c2 = None
        self.d3 = None
        self.write_request = None
        self.lists = [[] for _ in range(NUM_PORTS)]
        self.head = [0] * NUM_PORTS
        self.tail = [0] * NUM_PORTS
        self.fifo = []
        self.cpl_ready = 0
        self.pool_credit = [0] * POOLS
        self.pool_size = [0] * POOLS
        self.credit_valid = 0
        self.credit_pool = 0
        self.credit_count = 0
        self.round_robin = 0
        self.err_status = 0
        self.drop_log = [0, 0, 0, 0]
        self.empty_log = [0, 0]
        self.ecc_log = [0, 0, 0, 0]
        self.ecc_handle = 0
        self.parity_log = [0, 0, 0]
        self.overflow_log = [0, 0]
        self.inject_lo = 0
        self.inject_hi = 0
        self.inject_arm = 0
        self.cfg_lock = 0
        self.return_pending = 0
        self.return_queue = 0
        # release 1.5: double errors that await a return
        self.returns_owed = 0
        # queues whose places double errors left, for software to return
        self.lost = []
        self.read_data = 0
        self.read_ok = 0
        self.write_ok = 0
        self.elig_phase = 0

    def _reset_cfg(self):
        self.aw_full = 0
        self.aw_addr = 0
        self.w_full = 0
        self.w_data = 0
        self.w_strb = 0
        self.ar_full = 0
        self.ar_addr = 0
        self.state = IDLE
        self.bvalid = 0
        self.bresp = 0
        self.rvalid = 0
        self.rdata = 0
        self.rresp = 0
        self.awready_q = 0
        self.wready_q = 0
        self.arready_q = 0
        self.core_ok = 0

    @property
    def core_run(self):
        return 0 if self.core_reset is None else int(not self.core_reset)

    # outputs

    def outputs(self):
        run = self.core_run
        slave = int(self.cfg_reset == 0)
        core_ok = self.core_ok or 0
        return {
            "scan_out": 0,
            "grant_ready": run,
            "elig_queue": self.elig_queue if run else 0,
            "elig_port": self.elig_port if run else 0,
            "release_valid": int(len(self.fifo) > 0) & run,
            "release_data": self.fifo[0] if self.fifo else 0,
            "cpl_ready": self.cpl_ready & run,
            "credit_valid": self.credit_valid & run,
            "credit_pool": self.credit_pool,
            "credit_count": self.credit_count,
            "s_axi_awready": self.awready_q & core_ok & slave,
            "s_axi_wready": self.wready_q & core_ok & slave,
            "s_axi_bvalid": self.bvalid & slave,
            "s_axi_bresp": self.bresp,
            "s_axi_arready": self.arready_q & core_ok & slave,
            "s_axi_rvalid": self.rvalid & slave,
            "s_axi_rdata": self.rdata,
            "s_axi_rresp": self.rresp,
        }

    def care(self, outputs):
        core = self.core_known or self.core_reset == 1
        cfg = self.cfg_reset == 1 or (self.cfg_known and self.core_ok is not None)
        return {
            "scan_out": False,
            "grant_ready": self.core_reset is not None,
            "elig_queue": core,
            "elig_port": core,
            "release_valid": core,
            "release_data": core and outputs["release_valid"] == 1,
            "cpl_ready": core,
            "credit_valid": core,
            "credit_pool": core and outputs["credit_valid"] == 1,
            "credit_count": core and outputs["credit_valid"] == 1,
            "s_axi_awready": cfg,
            "s_axi_wready": cfg,
            "s_axi_bvalid": self.cfg_known,
            "s_axi_bresp": self.cfg_known and outputs["s_axi_bvalid"] == 1,
            "s_axi_arready": cfg,
            "s_axi_rvalid": self.cfg_known,
            "s_axi_rdata": self.cfg_known and outputs["s_axi_rvalid"] == 1,
            "s_axi_rresp": self.cfg_known and outputs["s_axi_rvalid"] == 1,
        }

    # register map

    def read_register(self, address):
        address &= 0xFFC
        nq = self.num_queues
        if address == REG_ID:
            return self.id_value
        if address == REG_CONFIG:
            return (nq & 0xFF) | (NUM_PORTS << 8) | (self.elig_reserve << 16)
        if address == REG_ERR_STATUS:
            return self.err_status
        if address == REG_INJECT_LO:
            return self.inject_lo
        if address == REG_INJECT_HI:
            return self.inject_hi
        if address == REG_INJECT_ARM:
            return self.inject_arm
        if address == REG_DROP_LOG:
            count, queue, pool, port = self.drop_log
            return count | (queue << 8) | (pool << 16) | (port << 24)
        if address == REG_EMPTY_LOG:
            count, port = self.empty_log
            return count | (port << 8)
        if address == REG_ECC_LOG:
            single, double, port, entry = self.ecc_log
            return single | (double << 8) | (port << 16) | (entry << 24)
        if address == REG_PARITY_LOG:
            count, port, entry = self.parity_log
            return count | (port << 8) | (entry << 16)
        if address == REG_OVERFLOW_LOG:
            count, pool = self.overflow_log
            return count | (pool << 8)
        if address == REG_ECC_HANDLE:
            return self.ecc_handle
        if address == REG_CFG_LOCK and self.revision >= 2:
            return self.cfg_lock
        if REG_POOL_SIZE <= address < REG_POOL_SIZE + 4 * POOLS:
            return self.pool_size[(address - REG_POOL_SIZE) >> 2]
        if REG_POOL_CREDIT <= address < REG_POOL_CREDIT + 4 * POOLS:
            return self.pool_credit[(address - REG_POOL_CREDIT) >> 2]
        if REG_QUEUE_LIMIT <= address < REG_QUEUE_LIMIT + 4 * 128:
            queue = (address - REG_QUEUE_LIMIT) >> 2
            return self.queue_limit[queue] if queue < nq else 0
        if REG_QUEUE_COUNT <= address < REG_QUEUE_COUNT + 4 * 128:
            queue = (address - REG_QUEUE_COUNT) >> 2
            return self.queue_count[queue] if queue < nq else 0
        if REG_PORT_LIMIT <= address < REG_PORT_LIMIT + 4 * NUM_PORTS:
            return self.port_limit[(address - REG_PORT_LIMIT) >> 2]
        if REG_PORT_COUNT <= address < REG_PORT_COUNT + 4 * NUM_PORTS:
            return self.port_count[(address - REG_PORT_COUNT) >> 2]
        return 0

    @classmethod
    def _merge(cls, old, data, strobe, width_mask):
        byte_mask = cls._strobe_mask(strobe)
        return ((old & ~byte_mask) | (data & byte_mask)) & width_mask

    @staticmethod
    def _strobe_mask(strobe):
        byte_mask = 0
        for i in range(4):
            if (strobe >> i) & 1:
                byte_mask |= 0xFF << (8 * i)
        return byte_mask

    # one core cycle

    def step(self, inputs):
        x = {name: inputs.get(name, 0) for name, _ in INPUTS}
        outputs = self.outputs()
        care = self.care(outputs)
        cfg_edge = x["cfg_phase"] == 1
        read_data = self.read_data
        read_ok = self.read_ok
        write_ok = self.write_ok
        self.events_mask = 0
        self.axi_write_done = False
        self.inject_taken = False
        self.return_refused = False

        # core domain
        if self.core_reset is None:
            assert not self.core_known
        elif self.core_reset:
            self._reset_core()
            self._reset_checks()
            self.core_known = True
        else:
            assert self.core_known, "core logic left reset without having been reset"
            assert self.cfg_known, "core logic running beside a cfg domain that was never reset"
            self._core_edge(x, outputs)

        # cfg domain at its own edges
        if cfg_edge:
            if self.cfg_reset is None:
                assert not self.cfg_known
            elif self.cfg_reset:
                self._reset_cfg()
                self.cfg_known = True
            else:
                assert self.cfg_known, "cfg logic left reset without having been reset"
                self._cfg_edge(x, outputs, read_data, read_ok, write_ok)

        # reset synchronizers
        self.core_reset_last = self.core_reset
        self.core_reset = None if self.core_sync[2] is None else int(not self.core_sync[2])
        self.core_sync = [x["core_rst_n"], self.core_sync[0], self.core_sync[1]]
        if cfg_edge:
            self.cfg_reset = None if self.cfg_sync[1] is None else int(not self.cfg_sync[1])
            self.cfg_sync = [x["cfg_rst_n"], self.cfg_sync[0]]

        # a scan shift leaves every register unknown until each domain is reset again
        if x["scan_en"]:
            self.core_sync = [None, None, None]
            self.core_reset = None
            self.core_known = False
            self.cfg_sync = [None, None]
            self.cfg_reset = None
            self.cfg_known = False
            self.core_ok = None

        self.decided_elig.append((outputs["elig_queue"] if care["elig_queue"] else 0,
                                  outputs["elig_port"] if care["elig_port"] else 0))
        self.cycle += 1
        return outputs

    def _core_edge(self, x, outputs):
        nq = self.num_queues
        events = 0

        # register access from the cfg engine, sampled before this edge
        axi_write = self.state == WR1 and self.phase_q
        axi_read = self.state == RD1 and self.phase_q
        read_value = self.read_register(self.ar_addr) if axi_read else None

        # revision 3: a QUEUE_RETURN write with strobe 0 makes a return pending from the next cycle, and
        # with the bound of release 1.5 only while a double error awaits it
        return_request = None
        return_refused = False
        if axi_write and self.revision >= 3 and (self.aw_addr & 0xFFC) == REG_QUEUE_RETURN and self.w_strb & 1:
            if self.return_bound and self.returns_owed == 0:
                return_refused = True
                self._count("return refused with none owed")
            else:
                return_request = self.w_data & 0x7F

        # grant at the pins (cycle 0)
        take = x["grant_valid"] and outputs["grant_ready"]
        pin_queue = pin_port = None
        if take:
            fields = record_fields(x["grant_data"])
            pin_queue = fields["queue"]
            pin_port = fields["port"]
            queue_ok = (self.elig_queue_sampled >> pin_queue) & 1
            port_ok = (self.elig_port_sampled >> pin_port) & 1
            queue_shown = (outputs["elig_queue"] >> pin_queue) & 1
            port_shown = (outputs["elig_port"] >> pin_port) & 1
            if (queue_ok and not queue_shown) or (port_ok and not port_shown):
                self._count("grant as its bit falls")
            if (queue_shown and not queue_ok) or (port_shown and not port_ok):
                self._count("grant as its bit rises")
            if not queue_ok:
                events |= ERR_INELIG_QUEUE
            if not port_ok:
                events |= ERR_INELIG_PORT
            if pin_queue >= nq:
                events |= ERR_BAD_QUEUE
            self._check_contract(pin_queue, pin_port)

        cpl_take = x["cpl_valid"] and outputs["cpl_ready"]

        # completion stage 1: lookup and pop, ahead of the grant push
        next_c2 = None
        if self.c1 is not None:
            port = self.c1
            if not self.lists[port]:
                events |= ERR_EMPTY
                self.empty_log = [saturate(self.empty_log[0]), port]
                next_c2 = {"empty": True, "port": port}
            else:
                index, entry, granted = self.lists[port].pop(0)
                assert index == self.head[port]
                write = self.write_request
                if write is not None and write[0] == port:
                    self._count("bypass" if write[1] == index else "read of the port being written")
                elif write is not None and write[0] >> 3 == port >> 3:
                    self._count("read beside write")
                self.head[port] = (self.head[port] + 1) % ENTRIES
                next_c2 = {"empty": False, "port": port, "index": index, "entry": entry, "granted": granted}

        # grant stage 1: store or drop
        inc_queue = inc_port = None
        inject_taken = False
        next_write = None
        if self.g1 is not None:
            fields = record_fields(self.g1)
            port = fields["port"]
            if len(self.lists[port]) < ENTRIES:
                entry = encode_entry(self.g1)
                if self.inject_arm:
                    entry ^= (self.inject_hi << 32) | self.inject_lo
                    inject_taken = True
                index = self.tail[port]
                self.lists[port].append((index, entry, fields["queue"]))
                self.tail[port] = (index + 1) % ENTRIES
                next_write = (port, index, entry)
                inc_port = port
                if fields["queue"] < nq:
                    inc_queue = fields["queue"]
            else:
                self._count("drop")
                events |= ERR_DROP
                self.drop_log = [saturate(self.drop_log[0]), fields["queue"], fields["pool"], port]

        # completion stage 2: decode
        next_d3 = None
        if self.c2 is not None:
            next_d3 = dict(self.c2)
            if not self.c2["empty"]:
                corrected, single, double, parity_error = decode_entry(self.c2["entry"])
                next_d3.update(record=corrected, single=single, double=double, parity=parity_error)

        # completion stage 3: decrement, return, release
        dec_queue = dec_port = None
        return_pool = None
        push = None
        if self.d3 is not None and not self.d3["empty"]:
            port = self.d3["port"]
            dec_port = port
            fields = record_fields(self.d3["record"])
            if self.d3["single"]:
                events |= ERR_SINGLE
                self.ecc_log[0] = saturate(self.ecc_log[0])
            if self.d3["double"]:
                events |= ERR_DOUBLE
                self.ecc_log = [self.ecc_log[0], saturate(self.ecc_log[1]), port, self.d3["index"]]
                self.ecc_handle = fields["handle"]
                if self.d3["granted"] < nq:
                    self.lost.append(self.d3["granted"])
            else:
                if fields["queue"] < nq:
                    dec_queue = fields["queue"]
                return_pool = fields["pool"]
                push = (port << 58) | self.d3["record"]
            if self.d3["parity"]:
                events |= ERR_PARITY
                self.parity_log = [saturate(self.parity_log[0]), port, self.d3["index"]]

        # double errors that await a return, with one counted and one returned at an edge cancelling
        if self.return_bound:
            double = self.d3 is not None and not self.d3["empty"] and self.d3["double"]
            if double and return_request is not None:
                self._count("return taken as a double error counts")
            elif double and self.returns_owed == 255:
                self._count("double error beyond 255 owed")
            elif double:
                self.returns_owed += 1
            elif return_request is not None:
                self.returns_owed -= 1
            if double and return_refused:
                self._count("return refused as a double error counts")

        # case counts
        for name in ("single", "double", "parity"):
            if self.d3 is not None and self.d3.get(name):
                self._count(name)
        if events & ERR_EMPTY:
            self._count("empty")
        # a scheduler that answers later grants legally on bits that fell in the cycle before, and
        # the block flags those too
        if events & (ERR_INELIG_QUEUE | ERR_INELIG_PORT):
            if self.scheduler_delay == 1:
                assert self.allow_break, f"cycle {self.cycle}: a legal grant flagged as ineligible"
            else:
                self._count("late grant flagged")
        if inc_queue is not None and self.queue_count[inc_queue] + 1 == self.queue_limit[inc_queue]:
            self._count("queue filled to limit")
        if inc_port is not None and self.port_count[inc_port] + 1 == min(self.port_limit[inc_port], ENTRIES):
            self._count("port filled to limit")
        if inc_queue is not None and dec_queue == inc_queue:
            self._count("queue inc and dec merged")

        # from revision 3 on no decrement takes a queue count below 0
        dec_held = dec_queue is not None and self.revision >= 3 and self.queue_count[dec_queue] == 0
        if dec_held:
            self._count("queue decrement at 0 held")

        # a pending return waits for a cycle in which no completion decrements a queue
        returned = None
        return_next = 0
        if self.return_pending:
            queue = self.return_queue
            if dec_queue is not None:
                return_next = 1
                self._count("return waits")
            elif queue >= nq:
                self._count("return above NUM_QUEUES")
            elif self.queue_count[queue] == 0:
                self._count("return to a count of 0" + (" meets increment" if inc_queue == queue else ""))
            else:
                returned = queue
                self._count("return" + (" meets increment" if inc_queue == queue else ""))
        return_queue_next = self.return_queue
        if return_request is not None:
            assert not return_next, f"cycle {self.cycle}: a return written while one is pending"
            return_next = 1
            return_queue_next = return_request

        # counters and eligibility
        # with a bit low now, the scheduler can't grant in the next cycle, so a bit may rise
        # with one place left, but only in the cycles that follow a phase of 0
        reserve = self.elig_reserve
        last_place = self.elig_phase == 0
        new_elig_queue = 0
        for q in range(nq):
            count = self.queue_count[q]
            inc = 1 if inc_queue == q else 0
            pin = 1 if pin_queue == q else 0
            low = not (self.elig_queue >> q) & 1
            if count + inc + pin + reserve <= self.queue_limit[q]:
                new_elig_queue |= 1 << q
            elif last_place and low and count + inc + pin + reserve - 1 <= self.queue_limit[q]:
                new_elig_queue |= 1 << q
                self._count("queue bit on its last place")
        new_elig_port = 0
        for p in range(NUM_PORTS):
            count = self.port_count[p]
            inc = 1 if inc_port == p else 0
            pin = 1 if pin_port == p else 0
            low = not (self.elig_port >> p) & 1
            if count + inc + pin + reserve <= min(self.port_limit[p], ENTRIES):
                new_elig_port |= 1 << p
            elif last_place and low and count + inc + pin + reserve - 1 <= min(self.port_limit[p], ENTRIES):
                new_elig_port |= 1 << p
                self._count("port bit on its last place")
        if inc_queue is not None:
            self.queue_count[inc_queue] += 1
        if dec_queue is not None and not dec_held:
            self.queue_count[dec_queue] -= 1
        if returned is not None:
            self.queue_count[returned] -= 1
        if inc_port is not None:
            self.port_count[inc_port] += 1
        if dec_port is not None:
            self.port_count[dec_port] -= 1

        # up to revision 2 a miscorrected queue field can take a count below 0, and it wraps
        for q in (inc_queue, dec_queue):
            if q is not None and not 0 <= self.queue_count[q] <= COUNT_MASK:
                assert self.allow_wrap, f"cycle {self.cycle}: queue {q} count wrapped"
                self.queue_count[q] &= COUNT_MASK
                self._count("queue count wrapped")
        # a full list that pops and pushes in one cycle counts 17 until the decrement, which only a
        # grant on a low bit can cause
        for p in (inc_port, dec_port):
            if p is not None:
                assert 0 <= self.port_count[p] <= ENTRIES or self.port_broken[p], "port count out of range"
        self._check_limits(inc_queue, inc_port, pin_queue, pin_port)

        # release fifo and cpl_ready
        inflight = int(bool(cpl_take)) + (self.c1 is not None) + (self.c2 is not None) + (self.d3 is not None)
        free = FIFO_DEPTH - len(self.fifo)
        room = free >= inflight + 1
        next_cpl_ready = int(room and not return_next)
        if room and return_next:
            self._count("cpl_ready held for a return")
        if not room:
            self._count("cpl_ready low")
        if len(self.fifo) == FIFO_DEPTH:
            self._count("release fifo full")
        pop = outputs["release_valid"] and x["release_ready"]
        if self.fifo:
            if push is None and not pop:
                self._count(f"release fifo holds {len(self.fifo)}")
            elif push is not None and pop:
                self._count(f"release fifo passes {len(self.fifo)}")
            elif pop:
                self._count(f"release fifo drains from {len(self.fifo)}")
        if pop:
            self.fifo.pop(0)
        if push is not None:
            self.fifo.append(push)
        assert len(self.fifo) <= FIFO_DEPTH, "release fifo overflow"

        # credit pools
        taken = outputs["credit_valid"] and x["credit_ready"]
        available = list(self.pool_credit)
        if taken:
            available[self.credit_pool] -= self.credit_count
            assert available[self.credit_pool] >= 0
        accepted = None
        if return_pool is not None:
            if outputs["credit_valid"] and not taken and return_pool == self.credit_pool:
                self._count("return to the held pool")
            if available[return_pool] + 1 > self.pool_size[return_pool]:
                self._count("overflow")
                events |= ERR_OVERFLOW
                self.overflow_log = [saturate(self.overflow_log[0]), return_pool]
            else:
                accepted = return_pool
        if not outputs["credit_valid"] or taken:
            self.credit_valid = 0
            for i in range(POOLS):
                pool = (self.round_robin + i) % POOLS
                if available[pool] > 0:
                    self.credit_valid = 1
                    self.credit_pool = pool
                    self.credit_count = available[pool]
                    self.round_robin = (pool + 1) % POOLS
                    break
        self.pool_credit = available
        if accepted is not None:
            self.pool_credit[accepted] += 1

        # register writes, refused while LOCK is set in the cycle that ends at this edge
        clear = 0
        arm_written = False
        refused = axi_write and self.cfg_lock and register_locked(self.aw_addr)
        if refused:
            self._count("locked write refused")
        elif axi_write:
            clear, arm_written = self._write_register(self.aw_addr, self.w_data, self.w_strb)
        refused = refused or return_refused

        # status and injection
        if clear & events:
            self._count("clear meets event")
        if inject_taken and arm_written:
            self._count("arm write meets history write")
        if axi_write and (inc_queue is not None or dec_queue is not None) and (
                self.aw_addr & 0xC00) == REG_QUEUE_LIMIT and (self.aw_addr - REG_QUEUE_LIMIT) >> 2 in (inc_queue, dec_queue):
            self._count("limit write meets count change")
        if axi_read and (self.ar_addr & 0xE00) == REG_QUEUE_COUNT and (self.ar_addr - REG_QUEUE_COUNT) >> 2 in (inc_queue, dec_queue):
            self._count("count read meets count change")
        self.err_status = ((self.err_status & ~clear) | events) & 0x1FF
        if inject_taken and not arm_written:
            self.inject_arm = 0
        if read_value is not None:
            self.read_data = read_value
            self.read_ok = 1
        self.write_ok = int(axi_write and not refused)

        # pipeline registers
        self.g1 = x["grant_data"] if take else None
        self.c1 = x["cpl_port"] if cpl_take else None
        self.c2 = next_c2
        self.d3 = next_d3
        self.write_request = next_write
        self.elig_queue = new_elig_queue
        self.elig_port = new_elig_port
        self.elig_queue_sampled = outputs["elig_queue"]
        self.elig_port_sampled = outputs["elig_port"]
        self.cpl_ready = next_cpl_ready
        self.return_pending = return_next
        self.return_queue = return_queue_next
        self.phase_q = x["cfg_phase"]
        self.elig_phase = 1 - self.elig_phase

        self.events_mask = events
        self.axi_write_done = axi_write
        self.inject_taken = inject_taken
        self.return_refused = return_refused

    def _write_register(self, address, data, strobe):
        address &= 0xFFC
        nq = self.num_queues
        clear = 0
        arm_written = False
        if address == REG_ERR_STATUS:
            clear = data & self._strobe_mask(strobe) & 0x1FF
        elif address == REG_INJECT_LO:
            self.inject_lo = self._merge(self.inject_lo, data, strobe, 0xFFFFFFFF)
        elif address == REG_INJECT_HI:
            self.inject_hi = self._merge(self.inject_hi, data, strobe, 0xFFFFFFFF)
        elif address == REG_INJECT_ARM:
            if strobe & 1:
                self.inject_arm = data & 1
                arm_written = True
        elif REG_POOL_SIZE <= address < REG_POOL_SIZE + 4 * POOLS:
            pool = (address - REG_POOL_SIZE) >> 2
            self.pool_size[pool] = self._merge(self.pool_size[pool], data, strobe, COUNT_MASK)
        elif REG_QUEUE_LIMIT <= address < REG_QUEUE_LIMIT + 4 * 128:
            queue = (address - REG_QUEUE_LIMIT) >> 2
            if queue < nq:
                self.queue_limit[queue] = self._merge(self.queue_limit[queue], data, strobe, COUNT_MASK)
        elif REG_PORT_LIMIT <= address < REG_PORT_LIMIT + 4 * NUM_PORTS:
            port = (address - REG_PORT_LIMIT) >> 2
            self.port_limit[port] = self._merge(self.port_limit[port], data, strobe, COUNT_MASK)
        elif address == REG_CFG_LOCK and self.revision >= 2:
            if strobe & data & 1:
                self.cfg_lock = 1
        return clear, arm_written

    def _cfg_edge(self, x, outputs, read_data, read_ok, write_ok):
        aw_full, w_full, ar_full, state = self.aw_full, self.w_full, self.ar_full, self.state

        # the readies of the coming cfg cycle need the core out of reset in both of its core cycles
        if 0 in self.core_sync[1:]:
            self.core_ok = 0
        elif None in self.core_sync[1:]:
            self.core_ok = None
        else:
            self.core_ok = 1

        # handshakes
        if x["s_axi_awvalid"] and outputs["s_axi_awready"]:
            self.aw_full = 1
            self.aw_addr = x["s_axi_awaddr"]
        if x["s_axi_wvalid"] and outputs["s_axi_wready"]:
            self.w_full = 1
            self.w_data = x["s_axi_wdata"]
            self.w_strb = x["s_axi_wstrb"]
        if x["s_axi_arvalid"] and outputs["s_axi_arready"]:
            self.ar_full = 1
            self.ar_addr = x["s_axi_araddr"]

        # engine, on the flags before this edge
        def mapped(address):
            return register_mapped(address, self.revision)
        if state == IDLE:
            if aw_full and w_full:
                self.state = WR1
            elif ar_full:
                self.state = RD1
        elif state == WR1:
            self.bvalid = 1
            self.bresp = OKAY if mapped(self.aw_addr) and write_ok else SLVERR
            self.state = WRESP
        elif state == WRESP:
            if self.bvalid and x["s_axi_bready"]:
                self.bvalid = 0
                self.aw_full = 0
                self.w_full = 0
                self.state = IDLE
        elif state == RD1:
            self.state = RD2
        elif state == RD2:
            self.rvalid = 1
            self.rdata = read_data
            self.rresp = OKAY if mapped(self.ar_addr) and read_ok else SLVERR
            self.state = RRESP
        elif state == RRESP:
            if self.rvalid and x["s_axi_rready"]:
                self.rvalid = 0
                self.ar_full = 0
                self.state = IDLE

        # ready registers from the flags after this edge
        self.awready_q = int(not self.aw_full)
        self.wready_q = int(not self.w_full)
        self.arready_q = int(not self.ar_full)

    def _count(self, name):
        self.stats[name] = self.stats.get(name, 0) + 1

    # contract checks

    def _check_contract(self, queue, port):
        decided_queue, decided_port = self.decided_elig[0]
        queue_ok = queue < self.num_queues and (decided_queue >> queue) & 1
        port_ok = (decided_port >> port) & 1
        if queue_ok and port_ok:
            return
        if not self.allow_break:
            raise ContractError(
                f"cycle {self.cycle}: grant to queue {queue} port {port} on a low eligibility bit")
        if queue < self.num_queues and not queue_ok:
            self.queue_broken[queue] = True
        if not port_ok:
            self.port_broken[port] = True

    def _check_limits(self, inc_queue, inc_port, pin_queue, pin_port):
        # the bound of an increment at the end of cycle n is the limit of cycle n-3, one cycle
        # earlier for each cycle that the scheduler answers later
        self.limit_history.pop(0)
        self.limit_history.append(list(self.queue_limit))
        self.port_limit_history.pop(0)
        self.port_limit_history.append(list(self.port_limit))
        if inc_queue is not None and not self.queue_broken[inc_queue]:
            bound = self.limit_history[0][inc_queue]
            assert self.queue_count[inc_queue] <= bound, (
                f"cycle {self.cycle}: queue {inc_queue} count {self.queue_count[inc_queue]} over limit {bound}")
        if inc_port is not None and not self.port_broken[inc_port]:
            bound = min(self.port_limit_history[0][inc_port], ENTRIES)
            assert self.port_count[inc_port] <= bound, (
                f"cycle {self.cycle}: port {inc_port} count {self.port_count[inc_port]} over limit {bound}")
        for q in range(self.num_queues):
            if self.queue_broken[q] and self.queue_count[q] == 0 and q != pin_queue and not self._queue_pending(q):
                self.queue_broken[q] = False
        for p in range(NUM_PORTS):
            if (self.port_broken[p] and self.port_count[p] == 0 and not self.lists[p] and p != pin_port
                    and not self._port_pending(p)):
                self.port_broken[p] = False

    def _queue_pending(self, queue):
        return self.g1 is not None and record_fields(self.g1)["queue"] == queue

    def _port_pending(self, port):
        return self.g1 is not None and record_fields(self.g1)["port"] == port
