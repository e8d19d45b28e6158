from collections import deque
from dataclasses import dataclass, field

# FLASH AND DRAM OPCODES
READ, PROGRAM, PROGRAM_BOTH, COPY, ERASE, FILL_READ = range(6)
DRAM_READ, DRAM_WRITE, DRAM_FILL = range(3)

# ID CLASSES
CLASS_TRACKER, CLASS_RELOC, CLASS_FILL = range(3)

# RELOCATION STATES
QUEUED, COPYING, COMMITTED, RETIRING = "queued", "copying", "committed", "retiring"

PAGES = 2048
SPARE_DEPTH = 16
RETIRED_DEPTH = 16
RELOC_ENTRIES = 16
FILL_ENTRIES = 8
HOLD_ENTRIES = 8


def parity(value, width):
    return bin(value & ((1 << width) - 1)).count("1") & 1


def fields(addr):
    return {"sb": addr >> 19, "page": (addr >> 8) & 0x7FF, "line": addr & 0xFF,
            "page_number": addr >> 8, "set": (addr >> 8) & 0xFF, "dir_tag": addr >> 16}


def flash_command(opcode, aux, tag, phys, page, line):
    completion = 1 if opcode in (READ, COPY, ERASE, FILL_READ) else 0
    word = (opcode << 61) | (aux << 48) | (tag << 34) | (phys << 21) | (page << 10) | (line << 2) | (completion << 1)
    return word | parity(word >> 1, 63)


def decode_flash(word):
    return {"opcode": word >> 61, "aux": (word >> 48) & 0x1FFF, "tag": (word >> 34) & 0x3FFF,
            "phys": (word >> 21) & 0x1FFF, "page": (word >> 10) & 0x7FF, "line": (word >> 2) & 0xFF,
            "completion": (word >> 1) & 1, "parity_ok": parity(word, 64) == 0}


def dram_command(opcode, tag, slot, line, sequence):
    word = (opcode << 44) | (tag << 30) | (slot << 19) | (line << 11) | (sequence << 1)
    return word | parity(word >> 1, 45)


def completion(command_id, status, echo):
    word = (command_id << 24) | (status << 15) | (echo << 1)
    return word | parity(word >> 1, 31)


def command_id(id_class, index):
    return (id_class << 6) | index


@dataclass
class Relocation:
    sb: int
    state: str = QUEUED
    old: int = 0
    new: int = 0
    ptr: int = 0
    inflight: bool = False


@dataclass
class Fill:
    page_number: int
    phys: int
    way: int
    state: str = "queued"          # queued, reading, done
    cancelled: bool = False


@dataclass
class Held:
    addr: int
    tag: int
    opcode: int
    waits_on: tuple = None


@dataclass
class TsuModel:
    tracker_entries: int = 39
    disturb_threshold: int = 0
    promote_threshold: int = 0
    remap: list = field(default_factory=lambda: list(range(4096)))
    counts: list = field(default_factory=lambda: [0] * 4096)
    directory: list = field(default_factory=lambda: [[None] * 8 for _ in range(256)])
    tracker: dict = field(default_factory=dict)
    relocations: dict = field(default_factory=dict)
    fills: dict = field(default_factory=dict)
    hold: list = field(default_factory=list)
    spares: deque = field(default_factory=deque)
    retired: deque = field(default_factory=deque)
    commit_order: deque = field(default_factory=deque)
    queued_order: deque = field(default_factory=deque)
    round_robin: int = 0
    sequence: int = 0
    statistics: dict = field(default_factory=lambda: {name: 0 for name in (
        "ACCEPTED", "FLASH_READS", "FLASH_PROGRAMS", "DRAM_HITS", "RESERVED_OPCODES", "UNKNOWN_CPL", "ERROR_CPL",
        "RELOCATIONS", "FILLS_INSTALLED", "FILLS_CANCELLED", "HOLDS")})

    # LOOKUPS
    def relocation_of(self, sb):
        for index, entry in self.relocations.items():
            if entry.sb == sb:
                return index, entry
        return None, None

    def lookup(self, addr):
        f = fields(addr)
        for way, entry in enumerate(self.directory[f["set"]]):
            if entry == f["dir_tag"]:
                return way
        return None

    def dram(self, opcode, tag, slot, line):
        command = dram_command(opcode, tag, slot, line, self.sequence)
        self.sequence = (self.sequence + 1) % 1024
        return ("dram", command)

    # REQUESTS
    def request(self, addr, tag, opcode):
        """Returns the commands of one accepted request, or an empty list when it is held or reserved."""
        self.statistics["ACCEPTED"] += 1
        if opcode > 1:
            self.statistics["RESERVED_OPCODES"] += 1
            return []
        hazard = self.hazard(addr, opcode)
        if hazard is not None:
            self.hold.append(Held(addr, tag, opcode, hazard))
            self.statistics["HOLDS"] += 1
            return []
        return self.route(addr, tag, opcode)

    def hazard(self, addr, opcode):
        f = fields(addr)
        if any(held.addr >> 8 == f["page_number"] for held in self.hold):
            return ("queue", f["page_number"])
        if opcode == 1:
            phys_pages = self.write_targets(addr)
            for index, (phys, page, _) in self.tracker.items():
                if (phys, page) in phys_pages:
                    return ("read", index)
            index, entry = self.relocation_of(f["sb"])
            if entry is not None and entry.state == COPYING and entry.inflight and entry.ptr == f["page"]:
                return ("copy", index)
        return None

    def write_targets(self, addr):
        f = fields(addr)
        _, entry = self.relocation_of(f["sb"])
        if entry is None or entry.state == QUEUED:
            return {(self.remap[f["sb"]], f["page"])}
        if entry.state == RETIRING:
            return {(entry.new, f["page"])}
        if entry.state == COMMITTED or f["page"] < entry.ptr:
            return {(entry.new, f["page"]), (entry.old, f["page"])}
        return {(entry.old, f["page"])}

    def read_target(self, addr):
        f = fields(addr)
        _, entry = self.relocation_of(f["sb"])
        if entry is None or entry.state == QUEUED:
            return self.remap[f["sb"]]
        if entry.state in (COMMITTED, RETIRING) or f["page"] < entry.ptr:
            return entry.new
        return entry.old

    def route(self, addr, tag, opcode):
        f = fields(addr)
        way = self.lookup(addr)
        commands = []
        if opcode == 0:
            if way is not None:
                self.statistics["DRAM_HITS"] += 1
                return [self.dram(DRAM_READ, tag, f["set"] * 8 + way, f["line"])]
            free = [i for i in range(self.tracker_entries) if i not in self.tracker]
            assert free, "the port keeps a tracker entry free for every accepted read"
            index = free[0]
            phys = self.read_target(addr)
            self.tracker[index] = (phys, f["page"], tag)
            self.statistics["FLASH_READS"] += 1
            commands.append(("flash", flash_command(READ, command_id(CLASS_TRACKER, index), tag, phys, f["page"],
                                                    f["line"])))
            self.count_read(addr)
            return commands
        for fill in self.fills.values():
            if fill.page_number == f["page_number"] and fill.state != "installed":
                fill.cancelled = True
        if way is not None:
            self.statistics["DRAM_HITS"] += 1
            commands.append(self.dram(DRAM_WRITE, tag, f["set"] * 8 + way, f["line"]))
        _, entry = self.relocation_of(f["sb"])
        targets = self.write_targets(addr)
        if len(targets) == 2:
            commands.append(("flash", flash_command(PROGRAM_BOTH, entry.old, tag, entry.new, f["page"], f["line"])))
        else:
            (phys, page), = targets
            commands.append(("flash", flash_command(PROGRAM, 0, tag, phys, page, f["line"])))
        self.statistics["FLASH_PROGRAMS"] += 1
        return commands

    def count_read(self, addr):
        f = fields(addr)
        sb = f["sb"]
        self.counts[sb] = min(self.counts[sb] + 1, 0xFFFF)
        index, entry = self.relocation_of(sb)
        if (self.disturb_threshold and self.counts[sb] >= self.disturb_threshold and entry is None
                and len(self.relocations) < RELOC_ENTRIES):
            free = min(set(range(RELOC_ENTRIES)) - set(self.relocations))
            self.relocations[free] = Relocation(sb)
            self.queued_order.append(free)
            entry = self.relocations[free]
        if (self.promote_threshold and self.counts[sb] >= self.promote_threshold and entry is None
                and not any(fill.page_number == f["page_number"] for fill in self.fills.values())
                and len(self.fills) < FILL_ENTRIES):
            way = self.victim(f["set"])
            if way is not None:
                self.directory[f["set"]][way] = None
                free = min(set(range(FILL_ENTRIES)) - set(self.fills))
                self.fills[free] = Fill(f["page_number"], self.remap[sb], way)

    def victim(self, set_index):
        reserved = {fill.way for fill in self.fills.values() if fill.page_number & 0xFF == set_index}
        for way, entry in enumerate(self.directory[set_index]):
            if entry is None and way not in reserved:
                return way
        for step in range(8):
            way = (self.round_robin + step) % 8
            if way not in reserved:
                self.round_robin = (way + 1) % 8
                return way
        return None

    # ENGINE
    def engine(self):
        """Returns the next engine command, or None. Order: copies, erases, fill reads."""
        while self.queued_order and self.spares:
            entry = self.relocations[self.queued_order.popleft()]
            entry.old = self.remap[entry.sb]
            entry.new = self.spares.popleft()
            entry.state = COPYING
        for index, entry in sorted(self.relocations.items()):
            if entry.state == COPYING and not entry.inflight:
                entry.inflight = True
                return flash_command(COPY, command_id(CLASS_RELOC, index), entry.new, entry.old, entry.ptr, 0)
            if entry.state == RETIRING and not getattr(entry, "erasing", False) and self.old_unused(entry.old) \
                    and len(self.retired) < RETIRED_DEPTH:
                entry.erasing = True
                return flash_command(ERASE, command_id(CLASS_RELOC, index), 0, entry.old, 0, 0)
        for index, fill in sorted(self.fills.items()):
            if fill.state == "queued":
                if fill.cancelled:
                    del self.fills[index]
                    self.statistics["FILLS_CANCELLED"] += 1
                    return self.engine()
                fill.state = "reading"
                return flash_command(FILL_READ, command_id(CLASS_FILL, index), 0, fill.phys,
                                     fill.page_number & 0x7FF, 0)
        return None

    def old_unused(self, old):
        return (all(phys != old for phys, _, _ in self.tracker.values())
                and all(fill.phys != old for fill in self.fills.values()))

    # COMPLETIONS
    def complete(self, word, outstanding_tags):
        """Applies one completion; outstanding_tags maps an ID to its command's tag field. Returns released
        requests' commands and any DRAM FILL."""
        command_index = word >> 24
        status = (word >> 15) & 0x1FF
        echo = (word >> 1) & 0x3FFF
        if parity(word, 32) or command_index >> 6 == 3 or outstanding_tags.get(command_index) != echo:
            self.statistics["UNKNOWN_CPL"] += 1
            return []
        if status:
            self.statistics["ERROR_CPL"] += 1
        id_class, index = command_index >> 6, command_index & 63
        released = None
        commands = []
        if id_class == CLASS_TRACKER:
            del self.tracker[index]
            released = ("read", index)
        elif id_class == CLASS_RELOC:
            entry = self.relocations[index]
            if entry.state == COPYING:
                entry.inflight = False
                released = ("copy", index)
                if not status:
                    entry.ptr += 1
                    if entry.ptr == PAGES:
                        entry.state = COMMITTED
                        self.remap[entry.sb] = entry.new
                        self.counts[entry.sb] = 0
                        self.commit_order.append(index)
                        self.statistics["RELOCATIONS"] += 1
            else:
                self.retired.append((entry.old, bool(status)))
                del self.relocations[index]
        else:
            fill = self.fills.pop(index)
            if status or fill.cancelled:
                self.statistics["FILLS_CANCELLED"] += 1
            else:
                set_index = fill.page_number & 0xFF
                self.directory[set_index][fill.way] = fill.page_number >> 8
                self.statistics["FILLS_INSTALLED"] += 1
                commands.append(self.dram(DRAM_FILL, index, set_index * 8 + fill.way, 0))
        if released is not None:
            commands += self.release(released)
        return commands

    def release(self, cleared):
        commands = []
        waiting = self.hold
        self.hold = []
        for held in waiting:
            if held.waits_on == cleared or (held.waits_on[0] == "queue" and
                                             not any(h.addr >> 8 == held.waits_on[1] for h in self.hold)):
                hazard = self.hazard(held.addr, held.opcode)
                if hazard is None:
                    commands += self.route(held.addr, held.tag, held.opcode)
                    continue
                held.waits_on = hazard
            self.hold.append(held)
        return commands

    # FIRMWARE
    def acknowledge_commit(self):
        index = self.commit_order.popleft()
        self.relocations[index].state = RETIRING
        return self.relocations[index].sb, self.relocations[index].new
