# KV-page gather reference model

from collections import deque
from dataclasses import dataclass, field

BEATS = 64
PORTS = 8
GROUPS = 8
ROWS = 256
LAST_BEAT = BEATS - 1


class ModelError(Exception):
    pass


def slot_count(banks):
    rows_per_slot = -(-BEATS // banks)
    return ROWS // rows_per_slot


def descriptor(page, group):
    return (group << 40) | (page << 11)


@dataclass
class Inputs:
    desc_valid: int = 0
    desc_data: int = 0
    arready: int = 1
    rvalid: int = 0
    rdata: object = None
    rresp: int = 0
    rlast: int = 0
    credit: list = field(default_factory=lambda: [0] * PORTS)
    ack_valid: list = field(default_factory=lambda: [0] * PORTS)
    ack_slot: list = field(default_factory=lambda: [0] * PORTS)
    error_clear: int = 0


@dataclass
class EgressBeat:
    valid: int = 0
    data: object = None
    slot: int = 0
    beat: int = 0
    last: int = 0
    error: int = 0


@dataclass
class IngressBeat:
    slot: int
    beat: int
    data: object
    error: int


@dataclass
class WriteCommand:
    bank: int
    row: int
    data: object


@dataclass
class Readiness:
    position: tuple
    ready: bool
    following: tuple
    following_ready: bool
    credits: int


@dataclass
class BankRead:
    row: int
    slot: int
    beat: int
    ports: list
    error: int
    data: object = None


class KvPageGather:
    def __init__(self, banks=4, credits=8, arbiter="oldest", mapping="page"):
        if banks < 3:
            raise ModelError("BANKS below 3 lets a write meet the read two beats behind it")
        if arbiter not in ("oldest", "round-robin"):
            raise ModelError(f"unknown arbiter {arbiter}")
        if mapping not in ("page", "linear"):
            raise ModelError(f"unknown mapping {mapping}")
        self.banks = banks
        self.credits = credits
        self.arbiter = arbiter
        self.mapping = mapping
        self.rows_per_slot = -(-BEATS // banks)
        self.slots = slot_count(banks)
        self.edge = -1

        # core copies of the group maps and limits
        self.group_mask = [0xFF] * GROUPS
        self.group_limit = [self.slots] * GROUPS

        # descriptor intake
        self.descriptors = deque()
        self.desc_ready = 1

        # slot state
        self.busy = [0] * self.slots
        self.consumers = [0] * self.slots
        self.group = [0] * self.slots
        self.page = [0] * self.slots
        self.complete = [0] * self.slots
        self.error = [0] * self.slots
        self.age = [0] * self.slots
        self.ready = [0] * self.slots
        self.allocations = 0
        self.history = []

        # page fetch
        self.read_queue = deque()
        self.address_slot = None
        self.bursts = deque()
        self.ingress_beat = 0
        self.rready = 1

        # ingress and bank write
        self.ingress = None
        self.write = None
        self.sram = [[None] * ROWS for _ in range(banks)]

        # egress ports
        self.queue = [[] for _ in range(PORTS)]
        self.deliver = [0] * PORTS
        self.beat = [0] * PORTS
        self.credit_count = [credits] * PORTS
        self.credit_in = [0] * PORTS
        self.ack_in = [None] * PORTS
        self.readiness = [None] * PORTS
        self.granted = [0] * PORTS
        self.round_robin = [0] * banks
        self.held_reads = 0

        # read pipeline
        self.read_command = [None] * banks
        self.sram_out = [None] * banks
        self.bank_read = [None] * banks
        self.egress = [EgressBeat() for _ in range(PORTS)]

        # counters and error record
        self.counters = {
            "DESC_ACCEPTED": 0,
            "DESC_DROPPED": 0,
            "PAGES_DONE": 0,
            "ERROR_BEATS": 0,
            "ACK_ERRORS": 0,
        }
        self.error_record = None

    def set_group(self, group, mask, limit):
        self.group_mask[group] = mask & 0xFF
        self.group_limit[group] = min(limit, self.slots)

    def locate(self, slot, beat):
        # The linear mapping (bank = (64 * slot + beat) mod BANKS) is kept only to
        # show the write that meets a read when slot 7 is followed by slot 0.
        if self.mapping == "page":
            return beat % self.banks, slot * self.rows_per_slot + beat // self.banks
        index = BEATS * slot + beat
        return index % self.banks, index // self.banks

    def position(self, port):
        index = self.deliver[port]
        if index < len(self.queue[port]):
            return (self.queue[port][index], self.beat[port])
        return None

    def following(self, port):
        index = self.deliver[port]
        if index >= len(self.queue[port]):
            return None
        if self.beat[port] < LAST_BEAT:
            return (self.queue[port][index], self.beat[port] + 1)
        if index + 1 < len(self.queue[port]):
            return (self.queue[port][index + 1], 0)
        return None

    def is_ready(self, position):
        if position is None:
            return False
        slot, beat = position
        return bool(self.ready[slot] >> beat & 1)

    @property
    def arvalid(self):
        return int(self.address_slot is not None)

    @property
    def araddr(self):
        if self.address_slot is None:
            return 0
        return self.page[self.address_slot] << 11

    def registers(self):
        record = 0
        address = 0
        if self.error_record is not None:
            slot, response, page = self.error_record
            record = (1 << 31) | (response << 8) | slot
            address = page
        busy = 0
        for slot in range(self.slots):
            busy |= self.busy[slot] << slot
        values = {name: count % (1 << 32) for name, count in self.counters.items()}
        values["ID"] = (PORTS << 24) | (self.slots << 16) | (self.banks << 8) | self.credits
        values["ERROR_SLOT"] = record
        values["ERROR_ADDR"] = address
        values["SLOTS_BUSY"] = busy
        return values

    def step(self, inputs):
        self.edge += 1
        busy_now = list(self.busy)
        complete_now = list(self.complete)

        # load the port registers through the crossbar
        egress = []
        for old in self.egress:
            egress.append(EgressBeat(0, old.data, old.slot, old.beat, old.last, old.error))
        for entry in self.bank_read:
            if entry is None:
                continue
            for port in entry.ports:
                if egress[port].valid:
                    raise ModelError(f"port {port} fed by two banks at edge {self.edge}")
                last = int(entry.beat == LAST_BEAT)
                egress[port] = EgressBeat(1, entry.data, entry.slot, entry.beat, last, entry.error)

        # capture SRAM read data in the bank read registers
        bank_read = list(self.sram_out)

        # access the SRAMs
        sram_out = [None] * self.banks
        write_bank = self.write.bank if self.write else None
        for bank, command in enumerate(self.read_command):
            if command is None:
                continue
            if bank == write_bank:
                raise ModelError(f"read and write meet in bank {bank} at edge {self.edge}")
            command.data = self.sram[bank][command.row]
            sram_out[bank] = command
        if self.write:
            self.sram[self.write.bank][self.write.row] = self.write.data

        # move the ingress beat to its bank's write register
        write = None
        if self.ingress:
            bank, row = self.locate(self.ingress.slot, self.ingress.beat)
            write = WriteCommand(bank, row, self.ingress.data)

        # look up each port's next two beats and its credits
        readiness = []
        for port in range(PORTS):
            position = self.position(port)
            if position is None:
                readiness.append(None)
                continue
            following = self.following(port)
            readiness.append(Readiness(position, self.is_ready(position), following,
                                       self.is_ready(following), self.credit_count[port]))

        read_command, granted = self.schedule()

        # sample the R channel
        ingress = None
        if inputs.error_clear:
            self.error_record = None
        if inputs.rvalid and self.rready:
            ingress = self.receive(inputs)

        # Advance delivery pointers and credits, then apply acks. An accepted ack
        # of the slot being delivered moves delivery to the next slot and
        # overrides this edge's pointer step, although the granted beat is sent.
        for port in range(PORTS):
            index = self.deliver[port]
            beat = self.beat[port]
            if granted[port]:
                if beat == LAST_BEAT:
                    index += 1
                    beat = 0
                else:
                    beat += 1
            slot = self.ack_in[port]
            if slot is not None:
                if self.queue[port] and self.queue[port][0] == slot:
                    self.consumers[slot] &= ~(1 << port)
                    self.queue[port].pop(0)
                    if index == 0:
                        beat = 0
                    else:
                        index -= 1
                else:
                    self.counters["ACK_ERRORS"] += 1
            self.deliver[port] = index
            self.beat[port] = beat
            count = self.credit_count[port] - granted[port] + self.credit_in[port]
            if count < 0:
                raise ModelError(f"port {port} granted without a credit at edge {self.edge}")
            self.credit_count[port] = min(count, self.credits)

        # Free a slot once its mask is empty and its complete bit, set with the
        # ready bit of beat 63, was already visible before this edge.
        for slot in range(self.slots):
            if busy_now[slot] and self.consumers[slot] == 0 and complete_now[slot]:
                self.busy[slot] = 0
                self.history.append((self.edge, "free", slot))

        # set ready, complete and error bits from the ingress register
        if self.ingress:
            slot = self.ingress.slot
            self.ready[slot] |= 1 << self.ingress.beat
            if self.ingress.beat == LAST_BEAT:
                self.complete[slot] = 1
            if self.ingress.error:
                self.error[slot] = 1

        # hand the address register to AXI, then reload it
        if self.address_slot is not None and inputs.arready:
            self.bursts.append(self.address_slot)
            self.address_slot = None
        if self.address_slot is None and self.read_queue:
            self.address_slot = self.read_queue.popleft()

        taken = self.take(busy_now)

        # push the offered descriptor into the buffer
        if taken:
            self.descriptors.popleft()
        if inputs.desc_valid and self.desc_ready:
            page = (inputs.desc_data >> 11) & ((1 << 29) - 1)
            group = (inputs.desc_data >> 40) & (GROUPS - 1)
            self.descriptors.append((page, group))
        if len(self.descriptors) > 2:
            raise ModelError(f"descriptor buffer overflow at edge {self.edge}")
        self.desc_ready = int(len(self.descriptors) <= 1)

        # load the pipeline registers
        self.egress = egress
        self.bank_read = bank_read
        self.sram_out = sram_out
        self.write = write
        self.readiness = readiness
        self.read_command = read_command
        self.granted = granted
        self.ingress = ingress
        self.credit_in = [int(bool(value)) for value in inputs.credit]
        self.ack_in = [inputs.ack_slot[port] if inputs.ack_valid[port] else None
                       for port in range(PORTS)]
        return self

    def schedule(self):
        # The write register loaded at this edge writes its bank at the next
        # edge, which is when a read granted now reaches the SRAM, so that
        # bank alone is held.
        blocked = None
        if self.ingress:
            blocked = self.locate(self.ingress.slot, self.ingress.beat)[0]

        # collect one request from each port
        requests = [[] for _ in range(self.banks)]
        for port in range(PORTS):
            position = self.position(port)
            entry = self.readiness[port]
            if position is None or entry is None:
                continue
            # A port granted at the last edge has moved one beat past its looked-up
            # position and spent a credit that the lookup did not see.
            if self.granted[port]:
                eligible = (entry.following == position and entry.following_ready
                            and entry.credits >= 2)
            else:
                eligible = entry.position == position and entry.ready and entry.credits >= 1
            if eligible:
                bank = self.locate(*position)[0]
                requests[bank].append((port, position))

        # grant one (slot, beat) a bank and share it
        read_command = [None] * self.banks
        granted = [0] * PORTS
        for bank in range(self.banks):
            if not requests[bank]:
                continue
            if bank == blocked:
                self.held_reads += 1
                continue
            if self.arbiter == "oldest":
                _, chosen = min(requests[bank],
                                key=lambda request: (self.age[request[1][0]], request[1][1]))
            else:
                # rotate from the port after the last winner
                ports = {port: position for port, position in requests[bank]}
                start = self.round_robin[bank]
                winner = next((start + offset) % PORTS for offset in range(PORTS)
                              if (start + offset) % PORTS in ports)
                chosen = ports[winner]
                self.round_robin[bank] = (winner + 1) % PORTS
            slot, beat = chosen
            ports = [port for port, position in requests[bank] if position == chosen]
            for port in ports:
                granted[port] = 1
            error = self.error[slot] if beat == LAST_BEAT else 0
            row = self.locate(slot, beat)[1]
            read_command[bank] = BankRead(row, slot, beat, ports, error)
        return read_command, granted

    def receive(self, inputs):
        if not self.bursts:
            raise ModelError(f"read data with no burst outstanding at edge {self.edge}")
        slot = self.bursts[0]
        beat = self.ingress_beat
        bad_response = inputs.rresp >= 2
        bad_last = bool(inputs.rlast) != (beat == LAST_BEAT)
        error = int(bad_response or bad_last)
        if error:
            self.counters["ERROR_BEATS"] += 1
            if self.error_record is None:
                response = inputs.rresp if bad_response else 0
                self.error_record = (slot, response, self.page[slot])

        # end the burst on beat 63 whatever rlast says
        self.ingress_beat += 1
        if self.ingress_beat == BEATS:
            self.bursts.popleft()
            self.ingress_beat = 0
            self.counters["PAGES_DONE"] += 1
        return IngressBeat(slot, beat, inputs.rdata, error)

    def take(self, busy_now):
        if not self.descriptors:
            return False
        page, group = self.descriptors[0]
        mask = self.group_mask[group]

        # drop a descriptor whose group maps to no port
        if mask == 0:
            self.counters["DESC_DROPPED"] += 1
            return True

        # wait for a free slot and room under the group's limit
        held = sum(1 for slot in range(self.slots) if busy_now[slot] and self.group[slot] == group)
        free = [slot for slot in range(self.slots) if not busy_now[slot]]
        if not free or held >= self.group_limit[group]:
            return False

        # allocate the lowest free slot
        slot = free[0]
        self.busy[slot] = 1
        self.consumers[slot] = mask
        self.group[slot] = group
        self.page[slot] = page
        self.complete[slot] = 0
        self.error[slot] = 0
        self.ready[slot] = 0
        self.age[slot] = self.allocations
        self.allocations += 1
        for port in range(PORTS):
            if mask >> port & 1:
                self.queue[port].append(slot)
        self.read_queue.append(slot)
        self.counters["DESC_ACCEPTED"] += 1
        self.history.append((self.edge, "allocate", slot))
        return True
