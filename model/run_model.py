#!/usr/bin/env python3
# KV-page gather model scenarios

import argparse
import random
import sys
import time
from collections import deque

from kvg_model import BEATS, GROUPS, LAST_BEAT, PORTS, Inputs, KvPageGather, ModelError, descriptor

FIRST_PAGE = 0x100
LATENCY_BOUND = 7
FULL_RATE = 1.0
ROUND_ROBIN_RATE = 4 / 9
DRAIN = 16


class Memory:
    def __init__(self, latency=100, delays=None, bubble=None, responses=None, misplaced_last=None):
        self.latency = latency
        self.delays = delays or {}
        self.bubble = bubble or (lambda edge: False)
        self.responses = responses or {}
        self.misplaced_last = misplaced_last or set()
        self.bursts = deque()
        self.requests = 0
        self.address_edges = {}
        self.sampled = {}
        self.driving = None

    def request(self, edge, address):
        page = address >> 11
        delay = self.delays.get(self.requests, self.latency)
        self.bursts.append([page, edge + delay, 0])
        self.address_edges[page] = edge
        self.requests += 1

    def drive(self, edge, inputs):
        self.driving = None
        if not self.bursts or edge < self.bursts[0][1] or self.bubble(edge):
            return
        page, _, beat = self.bursts[0]
        inputs.rvalid = 1
        inputs.rdata = page * BEATS + beat
        inputs.rresp = self.responses.get((page, beat), 0)
        inputs.rlast = int(beat == LAST_BEAT) ^ int((page, beat) in self.misplaced_last)
        self.driving = (page, beat)

    def sample(self, edge, rready):
        if self.driving is None or not rready:
            return
        self.sampled[self.driving] = edge
        self.bursts[0][2] += 1
        if self.bursts[0][2] == BEATS:
            self.bursts.popleft()

    def error_pages(self):
        pages = {page for (page, beat), response in self.responses.items() if response >= 2}
        return pages | {page for page, beat in self.misplaced_last}


class Tile:
    def __init__(self, bench, port):
        self.bench = bench
        self.port = port
        self.pages = []
        self.index = 0
        self.next_beat = 0
        self.owed = 0
        self.gate = lambda edge: True
        self.hold = 0
        self.first_edge = None
        self.surplus = set()
        self.acks = deque()
        self.early_beats = {}
        self.early_at = {}
        self.ended = set()
        self.early_edge = {}
        self.extra = {}
        self.slot_of = {}
        self.beats = []
        self.acks_sent = []
        self.sending = None

    def finished(self):
        index = self.index
        while index < len(self.pages) and self.pages[index] in self.ended:
            index += 1
        return index == len(self.pages) and not self.acks and not self.extra and not self.early_at

    def drive(self, edge, inputs):
        held = self.first_edge is not None and edge < self.first_edge + self.hold
        if self.owed and self.gate(edge) and not held:
            inputs.credit[self.port] = 1
        if edge in self.surplus:
            inputs.credit[self.port] = 1

        # pick this cycle's ack: an ignored one, an early one, or a page done
        self.sending = None
        if edge in self.extra:
            self.sending = ("extra", self.extra[edge], None)
        elif edge in self.early_at:
            page = self.early_at[edge]
            self.sending = ("early", self.slot_of[page], page)
        elif self.acks:
            slot, page = self.acks[0]
            self.sending = ("queued", slot, page)
        if self.sending:
            inputs.ack_valid[self.port] = 1
            inputs.ack_slot[self.port] = self.sending[1]

    def sample(self, edge, inputs, egress):
        if inputs.credit[self.port] and edge not in self.surplus:
            self.owed -= 1
        if self.sending:
            kind, slot, page = self.sending
            self.acks_sent.append((edge, slot, kind))
            if kind == "extra":
                del self.extra[edge]
            elif kind == "early":
                del self.early_at[edge]
                self.ended.add(page)
                self.early_edge[page] = edge
            else:
                self.acks.popleft()
                if page in self.ended and page not in self.early_edge:
                    self.early_edge[page] = edge
        if egress.valid:
            self.receive(edge, egress)

    def receive(self, edge, egress):
        bench = self.bench
        self.owed += 1
        if self.first_edge is None:
            self.first_edge = edge
        if not isinstance(egress.data, int):
            bench.fail(f"port {self.port} got unwritten data at edge {edge}")
            return
        page, beat = divmod(egress.data, BEATS)

        # skip the rest of a page that an early ack ended
        while (self.index < len(self.pages) and self.pages[self.index] in self.ended
               and (page, beat) != (self.pages[self.index], self.next_beat)):
            self.index += 1
            self.next_beat = 0

        # check order, sideband and the early-ack bound
        expected = None
        if self.index < len(self.pages):
            expected = (self.pages[self.index], self.next_beat)
        if (page, beat) != expected:
            bench.fail(f"port {self.port} got page {page:#x} beat {beat} at edge {edge}, "
                       f"expected {expected}")
            return
        if egress.beat != beat or egress.last != int(beat == LAST_BEAT):
            bench.fail(f"port {self.port} sideband wrong on page {page:#x} beat {beat}")
        error = int(beat == LAST_BEAT and page in bench.error_pages)
        if egress.error != error:
            bench.fail(f"port {self.port} error bit {egress.error} on page {page:#x} beat {beat}")
        if self.slot_of.setdefault(page, egress.slot) != egress.slot:
            bench.fail(f"port {self.port} slot changed inside page {page:#x}")
        if page in self.early_edge and edge > self.early_edge[page] + 5:
            bench.fail(f"port {self.port} got page {page:#x} beat {beat} at edge {edge}, "
                       f"after its ack at edge {self.early_edge[page]}")
        self.beats.append((edge, page, beat))
        bench.latencies.append(edge - bench.memory.sampled[(page, beat)])

        # advance, and queue the ack that this beat calls for
        self.next_beat += 1
        if self.next_beat == BEATS:
            self.index += 1
            self.next_beat = 0
        if self.early_beats.get(page) == beat + 1 and page not in self.ended:
            self.ended.add(page)
            self.acks.append((egress.slot, page))
        elif beat == LAST_BEAT and page not in self.ended:
            self.acks.append((egress.slot, page))


class Bench:
    def __init__(self, banks=4, credits=8, arbiter="oldest", mapping="page", memory=None):
        self.model = KvPageGather(banks, credits, arbiter, mapping)
        self.memory = memory or Memory()
        self.error_pages = self.memory.error_pages()
        self.group_mask = [0xFF] * GROUPS
        self.pending = deque()
        self.accepted = []
        self.tiles = [Tile(self, port) for port in range(PORTS)]
        self.latencies = []
        self.failures = []
        self.transfers = {}
        self.edge = 0
        self.next_page = FIRST_PAGE

    def fail(self, text):
        if len(self.failures) < 20:
            self.failures.append(text)

    def configure(self, group, mask, limit):
        self.group_mask[group] = mask
        self.model.set_group(group, mask, limit)

    def add_pages(self, count, group=0, not_before=0):
        pages = []
        for _ in range(count):
            page = self.next_page
            self.next_page += 1
            self.pending.append((page, group, not_before))
            mask = self.group_mask[group]
            if mask:
                self.accepted.append(page)
            for tile in self.tiles:
                if mask >> tile.port & 1:
                    tile.pages.append(page)
            pages.append(page)
        return pages

    def done(self):
        return (not self.pending and not self.model.descriptors
                and all(tile.finished() for tile in self.tiles)
                and not any(self.model.busy))

    def run(self, limit, stop=True):
        model = self.model
        drained = None
        try:
            while self.edge < limit:
                edge = self.edge
                inputs = Inputs()

                # drive the descriptor source, the memory and the tiles
                if self.pending and edge >= self.pending[0][2]:
                    page, group, _ = self.pending[0]
                    inputs.desc_valid = 1
                    inputs.desc_data = descriptor(page, group)
                self.memory.drive(edge, inputs)
                for tile in self.tiles:
                    tile.drive(edge, inputs)

                # sample the block's registered outputs at this edge
                if inputs.desc_valid and model.desc_ready:
                    self.transfers[self.pending[0][0]] = edge
                    self.pending.popleft()
                if model.arvalid and inputs.arready:
                    self.memory.request(edge, model.araddr)
                self.memory.sample(edge, model.rready)
                for tile in self.tiles:
                    tile.sample(edge, inputs, model.egress[tile.port])

                model.step(inputs)
                self.edge += 1
                if drained is not None and self.edge >= drained:
                    return True
                if drained is None and stop and self.done():
                    drained = self.edge + DRAIN
        except (ModelError, KeyError) as error:
            self.fail(f"model stopped at edge {self.edge}: {error}")
            return False
        if stop:
            self.fail(f"traffic not finished after {limit} cycles")
        return not stop

    def ingress_rate(self, pages):
        edges = [self.memory.sampled[(page, beat)] for page in pages for beat in range(BEATS)]
        return len(edges) / (max(edges) - min(edges) + 1)

    def egress_rate(self, pages=None):
        rates = []
        for tile in self.tiles:
            edges = [edge for edge, page, _ in tile.beats if pages is None or page in pages]
            if edges:
                rates.append(len(edges) / (max(edges) - min(edges) + 1))
        return sum(rates) / len(rates)

    def positions(self, edge):
        latest = set()
        for tile in self.tiles:
            seen = [(page, beat) for when, page, beat in tile.beats if when <= edge]
            if seen:
                latest.add(seen[-1])
        return len(latest)

    def allocations(self):
        return [(edge, slot) for edge, kind, slot in self.model.history if kind == "allocate"]


class Scenario:
    def __init__(self, name, text):
        self.name = name
        self.claims = []
        self.misses = []
        self.started = time.monotonic()
        print(f"scenario {name}: {text}", flush=True)

    def figure(self, name, value, register=False):
        if register:
            shown = f"{value:#x}"
        elif isinstance(value, float):
            shown = f"{value:.4f}"
        else:
            shown = str(value)
        print(f"FIGURE {name} {shown}", flush=True)
        return value

    def expect(self, passed, claim, found=None):
        self.claims.append(claim)
        if not passed:
            self.misses.append(claim if found is None else f"{claim}, got {found}")

    def bench(self, bench):
        self.misses.extend(bench.failures)

    def close(self):
        seconds = time.monotonic() - self.started
        if self.misses:
            for text in self.misses:
                print(f"  miss: {text}")
            print(f"FAIL {self.name} ({seconds:.1f} s)", flush=True)
            return False
        print(f"PASS {self.name}: {'; '.join(self.claims)} ({seconds:.1f} s)", flush=True)
        return True


def full_rate(value):
    return round(value, 4) >= FULL_RATE


def sustained(arbiter, credits, pages):
    bench = Bench(credits=credits, arbiter=arbiter)
    bench.add_pages(pages)
    finished = bench.run(limit=pages * BEATS * 4 + 2000)
    return bench, finished


def scenario_workload(arbiter):
    scenario = Scenario("workload", f"64 pages to 8 ports in one group, each credit returned the "
                                    f"cycle after its beat, {arbiter} arbitration")
    bench, finished = sustained(arbiter, credits=8, pages=64)
    scenario.bench(bench)
    if finished:
        ingress = scenario.figure("ingress_beats_per_cycle", bench.ingress_rate(bench.accepted))
        egress = scenario.figure("egress_beats_per_cycle", bench.egress_rate())
        latency = scenario.figure("workload_latency_cycles", max(bench.latencies))
        scenario.expect(full_rate(ingress), "ingress 1 beat a cycle", f"{ingress:.4f}")
        scenario.expect(full_rate(egress), "egress 1 beat a cycle", f"{egress:.4f}")
        scenario.expect(latency == LATENCY_BOUND, "latency 7 cycles", latency)
    return scenario.close()


def scenario_latency(arbiter):
    scenario = Scenario("latency", "one page to 8 ports with no other traffic")
    bench = Bench(arbiter=arbiter)
    bench.add_pages(1)
    finished = bench.run(limit=1000)
    scenario.bench(bench)
    if finished:
        latency = scenario.figure("latency_cycles", max(bench.latencies))
        shortest = scenario.figure("latency_shortest_cycles", min(bench.latencies))
        scenario.expect(latency == shortest == LATENCY_BOUND, "every beat 7 cycles",
                        f"{shortest} to {latency}")
    return scenario.close()


def drift(arbiter, pages):
    bench = Bench(arbiter=arbiter)
    for tile in bench.tiles:
        tile.hold = 64 * tile.port
    bench.add_pages(pages)
    finished = bench.run(limit=pages * BEATS * 4 + 4000)
    window = bench.accepted[-64:-16]
    return bench, finished, window


def window_end(bench, window):
    return bench.memory.sampled[(window[-1], LAST_BEAT)]


def scenario_drift(arbiter):
    scenario = Scenario("drift", f"160 pages, port p holds its credits for 64*p cycles after its "
                                 f"first beat, then returns them at full rate, {arbiter} "
                                 f"arbitration, rates over pages 97 to 144")
    bench, finished, window = drift(arbiter, pages=160)
    scenario.bench(bench)
    if finished:
        ingress = scenario.figure("drift_ingress_beats_per_cycle", bench.ingress_rate(window))
        egress = scenario.figure("drift_egress_beats_per_cycle", bench.egress_rate(window))
        scenario.figure("drift_port_positions", bench.positions(window_end(bench, window)))
        scenario.expect(full_rate(ingress), "ingress back to 1 beat a cycle", f"{ingress:.4f}")
        scenario.expect(full_rate(egress), "egress back to 1 beat a cycle", f"{egress:.4f}")
    return scenario.close()


def scenario_drift_round_robin(arbiter):
    scenario = Scenario("drift_round_robin", "the drift case with round-robin arbitration")
    bench, finished, window = drift("round-robin", pages=160)
    scenario.bench(bench)
    if finished:
        ingress = scenario.figure("drift_round_robin_ingress_beats_per_cycle",
                                  bench.ingress_rate(window))
        egress = scenario.figure("drift_round_robin_egress_beats_per_cycle",
                                 bench.egress_rate(window))
        positions = scenario.figure("drift_round_robin_port_positions",
                                    bench.positions(window_end(bench, window)))
        for name, value in (("ingress", ingress), ("egress", egress)):
            scenario.expect(abs(value - ROUND_ROBIN_RATE) <= 0.02,
                            f"{name} within 0.02 of 4/9", f"{value:.4f}")
        scenario.expect(positions == PORTS, "8 ports on 8 different beats", positions)
    return scenario.close()


def scenario_review1(arbiter):
    scenario = Scenario("review1", "a stored page streams while the next burst waits 100 cycles "
                                   "for its first beat, then arrives with R bubbles")
    resume = 300
    memory = Memory(latency=20, delays={2: 100}, bubble=lambda edge: edge % 3 == 0)
    bench = Bench(arbiter=arbiter, memory=memory)
    first, stored = bench.add_pages(2)
    (waiting,) = bench.add_pages(1, not_before=resume - 10)

    # hold every tile on page 0, then end it early and stream page 1
    for tile in bench.tiles:
        tile.gate = lambda edge: edge >= resume
        tile.early_at[resume] = first
    finished = bench.run(limit=2000)
    scenario.bench(bench)
    if finished:
        wait = memory.sampled[(waiting, 0)] - memory.address_edges[waiting]
        scenario.figure("review1_first_beat_wait_cycles", wait)
        slot = scenario.figure("review1_waiting_slot", bench.tiles[0].slot_of[waiting])
        rate = scenario.figure("review1_stored_page_beats_per_cycle", bench.egress_rate([stored]))
        edges = [edge for edge, page, _ in bench.tiles[0].beats if page == stored]
        inside = scenario.figure("review1_stored_page_inside_wait",
                                 int(max(edges) < memory.sampled[(waiting, 0)]))
        latencies = [edge - memory.sampled[(page, beat)]
                     for tile in bench.tiles for edge, page, beat in tile.beats if page == waiting]
        latency = scenario.figure("review1_latency_cycles", max(latencies))
        scenario.expect(wait >= 100 and slot == 2 and inside,
                        "slot 2 waits at least 100 cycles while page 1 streams")
        scenario.expect(full_rate(rate), "stored page 1 beat a cycle", f"{rate:.4f}")
        scenario.expect(latency == LATENCY_BOUND, "latency 7 cycles behind the bubbles", latency)
    return scenario.close()


def scenario_credits(arbiter):
    scenario = Scenario("credits", "the workload on 32 pages at 6, 7 and 8 credits a port")
    least = None
    for credits in (6, 7, 8):
        bench, finished = sustained(arbiter, credits=credits, pages=32)
        scenario.bench(bench)
        if not finished:
            continue
        rate = scenario.figure(f"credits{credits}_egress_beats_per_cycle", bench.egress_rate())
        scenario.figure(f"credits{credits}_held_reads", bench.model.held_reads)
        bound = min(FULL_RATE, credits / 8)
        scenario.expect(rate <= bound + 0.0005, f"{credits} credits at most {bound:.4f}",
                        f"{rate:.4f}")
        if least is None and full_rate(rate):
            least = credits
    scenario.figure("credits_for_full_rate", least)
    scenario.expect(least == 8, "full rate from 8 credits", least)

    # pulse credits on a full port, then return none
    bench = Bench(arbiter=arbiter, memory=Memory(latency=20))
    bench.configure(0, 0x01, 16)
    bench.add_pages(1)
    tile = bench.tiles[0]
    tile.surplus = set(range(5, 9))
    tile.gate = lambda edge: False
    bench.run(limit=400, stop=False)
    scenario.bench(bench)
    got = scenario.figure("credits_surplus_beats", len(tile.beats))
    scenario.expect(got == 8, "8 beats after 4 surplus returns on a full port", got)
    return scenario.close()


def bank_stream(arbiter, banks, mapping):
    bench = Bench(banks=banks, arbiter=arbiter, mapping=mapping)
    bench.configure(0, 0xFF, 8)
    bench.add_pages(24)
    finished = bench.run(limit=24 * BEATS * 4 + 2000)
    late = [latency for latency in bench.latencies if latency > LATENCY_BOUND]
    return bench, finished, late


def scenario_banks(arbiter):
    scenario = Scenario("banks", "one page at 3, 4 and 5 banks, then 24 pages to 8 ports with a "
                                 "slot limit of 8, so that slot 7 is followed by slot 0")
    for banks in (3, 4, 5):
        bench = Bench(banks=banks, arbiter=arbiter)
        bench.add_pages(1)
        finished = bench.run(limit=1000)
        scenario.bench(bench)
        if finished:
            latency = scenario.figure(f"banks{banks}_latency_cycles", max(bench.latencies))
            scenario.expect(latency == LATENCY_BOUND, f"{banks} banks: latency 7", latency)

        bench, finished, late = bank_stream(arbiter, banks, "page")
        scenario.bench(bench)
        if finished:
            slots = sorted({slot for _, slot in bench.allocations()})
            latency = scenario.figure(f"banks{banks}_stream_latency_cycles", max(bench.latencies))
            scenario.figure(f"banks{banks}_stream_late_beats", len(late))
            scenario.expect(slots == list(range(8)), f"{banks} banks: slots 0 to 7 used", slots)
            scenario.expect(latency == LATENCY_BOUND and not late,
                            f"{banks} banks: no beat of the stream late", len(late))

    # show what the linear mapping gave at the slot change
    for banks in (3, 5):
        bench, finished, late = bank_stream(arbiter, banks, "linear")
        scenario.bench(bench)
        if finished:
            latency = scenario.figure(f"banks{banks}_linear_stream_latency_cycles",
                                      max(bench.latencies))
            scenario.figure(f"banks{banks}_linear_stream_late_beats", len(late))
            first = scenario.figure(f"banks{banks}_linear_first_late_beat_cycles",
                                    late[0] if late else 0)
            scenario.expect(first == LATENCY_BOUND + 1,
                            f"{banks} banks, linear mapping: the slot change costs a cycle", first)
    return scenario.close()


def scenario_acks(arbiter):
    scenario = Scenario("acks", "early, repeated, out-of-order and unheld acks on 4 pages to "
                                "ports 0 to 3")
    memory = Memory(latency=20, bubble=lambda edge: edge % 2 == 0 and edge > 200)
    bench = Bench(arbiter=arbiter, memory=memory)
    bench.configure(0, 0x0F, 16)
    pages = bench.add_pages(4)
    tiles = bench.tiles

    # end page 0 early on port 0 and page 3 early on all four ports
    tiles[0].early_beats[pages[0]] = 20
    for tile in tiles[:4]:
        tile.early_beats[pages[3]] = 8

    # send acks that the block must ignore, two of them in one cycle
    tiles[1].extra[400] = 0
    tiles[2].extra[60] = 1
    tiles[3].extra[60] = 9
    finished = bench.run(limit=3000)
    scenario.bench(bench)
    if finished:
        registers = bench.model.registers()
        ignored = scenario.figure("acks_ignored", registers["ACK_ERRORS"])
        scenario.expect(ignored == 3, "ACK_ERRORS 3", ignored)

        tile = tiles[0]
        tail = max(edge for edge, page, _ in tile.beats if page == pages[0])
        tail = scenario.figure("acks_early_tail_cycles", tail - tile.early_edge[pages[0]])
        scenario.expect(tail <= 5, "no beat later than 5 cycles after an early ack", tail)
        got = sum(1 for _, page, _ in tile.beats if page == pages[1])
        scenario.expect(got == BEATS, "port 0 gets all of the next page", got)

        frees = [edge for edge, kind, slot in bench.model.history if kind == "free" and slot == 3]
        acked = max(tile.early_edge[pages[3]] for tile in tiles[:4])
        last = memory.sampled[(pages[3], LAST_BEAT)]
        scenario.figure("acks_early_ack_before_burst_end_cycles", last - acked)
        wait = scenario.figure("acks_free_after_burst_end_cycles", frees[0] - last)
        scenario.expect(last > acked and wait > 0, "slot 3 stays allocated until its burst ends",
                        wait)
        busy = scenario.figure("acks_slots_busy", registers["SLOTS_BUSY"], register=True)
        scenario.expect(busy == 0, "every slot free at the end", f"{busy:#x}")
    return scenario.close()


def scenario_intake(arbiter):
    scenario = Scenario("intake", "drop, group limit, head-of-line wait, lowest free slot and "
                                  "error beats")
    memory = Memory(latency=20)
    bench = Bench(arbiter=arbiter, memory=memory)
    bench.configure(1, 0x01, 1)
    bench.configure(2, 0x00, 16)
    bench.configure(3, 0x02, 16)
    (limited,) = bench.add_pages(1, group=1)
    bench.add_pages(1, group=2)
    (blocked,) = bench.add_pages(1, group=1)
    (behind,) = bench.add_pages(1, group=3)

    # give page 0 an SLVERR and page 2 a DECERR and two misplaced rlast
    memory.responses = {(limited, 17): 2, (blocked, 5): 3}
    memory.misplaced_last = {(blocked, 40), (blocked, LAST_BEAT)}
    bench.error_pages = memory.error_pages()
    finished = bench.run(limit=2000)
    scenario.bench(bench)
    if finished:
        registers = bench.model.registers()
        for name, expected in (("DESC_ACCEPTED", 3), ("DESC_DROPPED", 1), ("PAGES_DONE", 3),
                               ("ERROR_BEATS", 4), ("ERROR_SLOT", (1 << 31) | (2 << 8) | 0),
                               ("ERROR_ADDR", limited)):
            record = name in ("ERROR_SLOT", "ERROR_ADDR")
            value = scenario.figure(f"intake_{name.lower()}", registers[name], register=record)
            shown = f"{expected:#x}" if record else str(expected)
            scenario.expect(value == expected, f"{name} {shown}", f"{value:#x}")

        allocations = bench.allocations()
        slots = [slot for _, slot in allocations]
        scenario.expect(slots == [0, 0, 1], "slots 0, 0 and 1 taken", slots)
        ack = next(edge for edge, slot, kind in bench.tiles[0].acks_sent if kind == "queued")
        take = scenario.figure("intake_ack_to_take_cycles", allocations[1][0] - ack)
        scenario.expect(take == 2, "slot taken 2 cycles after the ack that frees it", take)
        scenario.figure("intake_head_of_line_wait_cycles",
                        allocations[2][0] - bench.transfers[behind])
        scenario.expect(allocations[2][0] == allocations[1][0] + 1,
                        "the descriptor behind the head taken the cycle after it")
    return scenario.close()


def scenario_mixed(arbiter):
    scenario = Scenario("mixed", "120 descriptors over five groups with limits, random memory "
                                 "latency, R bubbles, error beats, credit stalls and early acks")
    rng = random.Random(2)
    memory = Memory(latency=60, bubble=lambda edge: rng.random() < 0.2)
    memory.delays = {burst: rng.randint(20, 150) for burst in range(120)}
    bench = Bench(arbiter=arbiter, memory=memory)
    for group, (mask, limit) in enumerate(((0xFF, 16), (0x0F, 4), (0xF0, 6), (0x33, 3), (0, 16))):
        bench.configure(group, mask, limit)
    pages = []
    offered = 0
    for _ in range(120):
        offered += rng.randint(0, 60)
        pages += bench.add_pages(1, group=rng.randrange(5), not_before=offered)
    accepted = set(bench.accepted)

    # inject error beats and early acks on some pages
    for page in rng.sample(sorted(accepted), 10):
        memory.responses[(page, rng.randrange(BEATS))] = rng.choice((2, 3))
    bench.error_pages = memory.error_pages()
    for tile in bench.tiles:
        tile.gate = lambda edge, chance=rng.uniform(0.5, 1.0): rng.random() < chance
        for page in tile.pages:
            if rng.random() < 0.1:
                tile.early_beats[page] = rng.randint(1, LAST_BEAT)
    finished = bench.run(limit=60000)
    scenario.bench(bench)
    if finished:
        registers = bench.model.registers()
        expected = {"DESC_ACCEPTED": len(accepted), "DESC_DROPPED": len(pages) - len(accepted),
                    "PAGES_DONE": len(accepted), "ERROR_BEATS": 10, "ACK_ERRORS": 0,
                    "SLOTS_BUSY": 0}
        for name, value in expected.items():
            got = scenario.figure(f"mixed_{name.lower()}", registers[name])
            scenario.expect(got == value, f"{name} {value}", got)
        scenario.figure("mixed_beats_delivered", sum(len(tile.beats) for tile in bench.tiles))
        scenario.figure("mixed_held_reads", bench.model.held_reads)
    return scenario.close()


SCENARIOS = {
    "workload": scenario_workload,
    "latency": scenario_latency,
    "drift": scenario_drift,
    "drift_round_robin": scenario_drift_round_robin,
    "review1": scenario_review1,
    "credits": scenario_credits,
    "banks": scenario_banks,
    "acks": scenario_acks,
    "intake": scenario_intake,
    "mixed": scenario_mixed,
}


def main():
    parser = argparse.ArgumentParser(description="Run the KV-page gather model scenarios.")
    parser.add_argument("scenarios", nargs="*", metavar="scenario",
                        help=f"scenario to run, all when none is named: {', '.join(SCENARIOS)}")
    parser.add_argument("--arbiter", choices=("oldest", "round-robin"), default="oldest",
                        help="bank arbitration for every scenario except drift_round_robin")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.scenarios if name not in SCENARIOS]
    if unknown:
        parser.error(f"unknown scenario {', '.join(unknown)}")
    names = arguments.scenarios or list(SCENARIOS)
    failed = [name for name in names if not SCENARIOS[name](arguments.arbiter)]
    if failed:
        print(f"model check FAIL: {', '.join(failed)}")
        return 1
    print(f"model check PASS: {len(names)} scenarios")
    return 0


if __name__ == "__main__":
    sys.exit(main())
