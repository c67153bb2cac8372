from collections import deque
from dataclasses import dataclass, field

# FIELD LIMITS
OFFSET_BITS = 48
IOVA_BITS = 52
PAGE_BITS = 40
FRAME_MASK = (1 << 40) - 1
ATTR_MASK = 0xFFFF
ACCESS_CHECKED = 0xF

PAGE_SHIFTS = (12, 16, 21, 30)  # 4 KiB, 64 KiB, 2 MiB, 1 GiB
SLICE_COUNT = 4
SET_COUNT = 256
WAY_COUNT = 4
SLOT_COUNT = 16
MISSQ_DEPTH = 12

# FAULT CODES
FAULT_NONE = 0x00
FAULT_ENDPOINT = 0x01
FAULT_REGION = 0x02
FAULT_PERMISSION = 0x03
FAULT_BOUNDS = 0x04
FAULT_PAGE_CROSS = 0x05
FAULT_PAGE_PERM = 0x06

# REGISTER ADDRESSES
REG_ID = 0x0000
REG_GATE_HOLDOFF = 0x0008
REG_INV_CMD = 0x0010
REG_INV_STATUS = 0x0018
REG_FILL_DROPPED = 0x0020
REG_TX_REQUESTS = 0x0028
REG_RX_REQUESTS = 0x0030
REG_TX_FAULTS = 0x0038
REG_RX_FAULTS = 0x0040
REG_WALKS = 0x0048
REG_FILLS = 0x0050
REG_TEST_CTRL = 0x0058
ENDPOINT_BASE = 0x1000
REGION_BASE = 0x2000

ID_VALUE = 0x41544301
GATE_HOLDOFF_RESET = 4
COUNTER_MASK = (1 << 32) - 1

REQUEST_COUNTERS = (REG_TX_REQUESTS, REG_RX_REQUESTS)
FAULT_COUNTERS = (REG_TX_FAULTS, REG_RX_FAULTS)

# TABLE ENTRY LAYOUT
GENERATION_SHIFT = 100
GENERATION_MASK = 0xFFFF << GENERATION_SHIFT
ENDPOINT_RESERVED = 0x7 << 60
REGION_RESERVED = 0x1FF << 118


@dataclass(frozen=True)
class Endpoint:
    base: int
    region: int
    permissions: int
    valid: bool

    @classmethod
    def decode(cls, word):
        return cls(base=word & ((1 << 48) - 1),
                   region=(word >> 48) & 0xFF,
                   permissions=(word >> 56) & 0xF,
                   valid=bool((word >> 63) & 1))

    def encode(self):
        return (self.base
                | self.region << 48
                | self.permissions << 56
                | int(self.valid) << 63)


@dataclass(frozen=True)
class Region:
    base: int
    length: int
    generation: int
    size: int
    valid: bool

    @classmethod
    def decode(cls, word):
        return cls(base=word & ((1 << 52) - 1),
                   length=(word >> 52) & ((1 << 48) - 1),
                   generation=(word >> 100) & 0xFFFF,
                   size=(word >> 116) & 0x3,
                   valid=bool((word >> 127) & 1))

    def encode(self):
        return (self.base
                | self.length << 52
                | self.generation << 100
                | self.size << 116
                | int(self.valid) << 127)


@dataclass(frozen=True)
class Translation:
    fault: int
    region: int = 0
    generation: int = 0
    size: int = 0
    page: int = 0
    iova: int = 0

    @property
    def key(self):
        return (self.region, self.generation, self.size, self.page)

    @property
    def slice(self):
        return hash_index(self.page, self.region) & 0x3

    @property
    def set(self):
        return hash_index(self.page, self.region) >> 2

    @property
    def tag(self):
        return self.page >> 10

    @property
    def vpn(self):
        return self.page << (PAGE_SHIFTS[self.size] - 12)


@dataclass(frozen=True)
class Response:
    port: int
    tag: int
    frame: int
    attr: int
    fault: int


@dataclass(frozen=True)
class Walk:
    id: int
    region: int
    vpn: int
    size: int
    access: int


@dataclass
class LookupResult:
    kind: str  # fault, hit, miss, merge or stall
    response: Response | None = None
    walk: Walk | None = None
    slice: int | None = None
    set: int | None = None
    way: int | None = None
    entry: int | None = None


# TRANSLATION RULES

def hash_index(page, region):
    index = (page ^ (page >> 10) ^ (page >> 20) ^ (page >> 30)) & 0x3FF
    return index ^ ((region << 2) & 0x3FF)


def translate(endpoint_word, region_word, offset, length, access):
    endpoint = Endpoint.decode(endpoint_word)
    if not endpoint.valid:
        return Translation(FAULT_ENDPOINT)
    region = Region.decode(region_word)
    if not region.valid:
        return Translation(FAULT_REGION)
    if access & ACCESS_CHECKED & ~endpoint.permissions:
        return Translation(FAULT_PERMISSION)

    region_offset = (endpoint.base & ~0xFFF) + offset
    iova = (region.base & ~0xFFF) + region_offset
    if (length == 0
            or region_offset >> OFFSET_BITS
            or region_offset + length > region.length
            or iova >> IOVA_BITS):
        return Translation(FAULT_BOUNDS)

    shift = PAGE_SHIFTS[region.size]
    if iova >> shift != (iova + length - 1) >> shift:
        return Translation(FAULT_PAGE_CROSS)

    page = (iova >> shift) & ((1 << PAGE_BITS) - 1)
    return Translation(FAULT_NONE, endpoint.region, region.generation,
                       region.size, page, iova)


def merge_frame(frame, iova, size):
    low_mask = (1 << (PAGE_SHIFTS[size] - 12)) - 1
    return (frame & FRAME_MASK & ~low_mask) | ((iova >> 12) & low_mask)


def answer(frame, attr, iova, size, access):
    """Frame, attr and fault for a page translation, after the page check."""
    if access & ACCESS_CHECKED & ~attr:
        return 0, 0, FAULT_PAGE_PERM
    return merge_frame(frame, iova, size), attr & ATTR_MASK, FAULT_NONE


def region_hi_write(stored_word, staged_low, high, generation_load):
    word = (high & ((1 << 64) - 1)) << 64 | staged_low & ((1 << 64) - 1)
    if not generation_load:
        word = word & ~GENERATION_MASK | stored_word & GENERATION_MASK
    return word


def table_address(address):
    """Decode a register address into (table, index, half) or None."""
    address &= 0xFFF8
    if ENDPOINT_BASE <= address < ENDPOINT_BASE + 8 * 256:
        return "endpoint", (address - ENDPOINT_BASE) // 8, None
    if REGION_BASE <= address < REGION_BASE + 16 * 256:
        offset = address - REGION_BASE
        return "region", offset // 16, "high" if offset & 8 else "low"
    return None


# SLICE STATE

@dataclass
class Way:
    valid: bool = False
    region: int = 0
    generation: int = 0
    size: int = 0
    tag: int = 0
    frame: int = 0
    attr: int = 0

    def holds(self, key, tag):
        region, generation, size, _ = key
        return (self.valid and self.region == region
                and self.generation == generation
                and self.size == size and self.tag == tag)


@dataclass
class RequestSlot:
    port: int
    tag: int
    access: int
    iova: int
    serial: int


@dataclass
class WalkEntry:
    state: str = "FREE"  # FREE, WAIT, FILLING
    key: tuple = ()
    set: int = 0
    no_install: bool = False
    slots: list = field(default_factory=list)
    victim: int = 0
    frame: int = 0
    attr: int = 0


@dataclass(eq=False)
class Pending:
    port: int
    tag: int
    access: int
    translation: Translation
    serial: int


class Slice:
    def __init__(self, index, missq_depth, slot_count):
        self.index = index
        self.slot_count = slot_count
        self.ways = [[Way() for _ in range(WAY_COUNT)] for _ in range(SET_COUNT)]
        self.entries = [WalkEntry() for _ in range(missq_depth)]
        self.round_robin = 0
        self.waiting = deque()

    @property
    def slots_used(self):
        return sum(len(entry.slots) for entry in self.entries)

    def find_way(self, translation):
        row = self.ways[translation.set]
        for way in range(WAY_COUNT):
            if row[way].holds(translation.key, translation.tag):
                return way
        return None

    def find_entry(self, key):
        for number, entry in enumerate(self.entries):
            if entry.state in ("WAIT", "FILLING") and entry.key == key:
                return number
        return None

    def free_entry(self):
        for number, entry in enumerate(self.entries):
            if entry.state == "FREE":
                return number
        return None

    def choose_victim(self, set_index, key, tag):
        row = self.ways[set_index]
        for way in range(WAY_COUNT):
            if row[way].holds(key, tag):
                return way
        for way in range(WAY_COUNT):
            if not row[way].valid:
                return way
        way = self.round_robin
        self.round_robin = (self.round_robin + 1) % WAY_COUNT
        return way

    def scrub(self, region):
        for row in self.ways:
            for way in row:
                if way.valid and way.region == region:
                    way.valid = False


# TOP LEVEL

@dataclass
class Invalidation:
    region: int
    serial: int
    wrap: bool
    phase: str  # hold or running


class AtcModel:
    def __init__(self, missq_depth=MISSQ_DEPTH, slot_count=SLOT_COUNT):
        if not 1 <= missq_depth <= 16:
            raise ValueError("MISSQ_DEPTH must fit the 4-bit entry number")
        self.missq_depth = missq_depth
        self.slot_count = slot_count
        self.invalidation = None
        self.queued_invalidation = None
        self.reset()

    def reset(self):
        """rst_n and init. A waiting INV_CMD write is performed after init."""
        waiting_region = None
        if self.queued_invalidation is not None:
            waiting_region = self.queued_invalidation
        elif self.write_pending:
            waiting_region = self.invalidation.region

        self.endpoints = [0] * 256
        self.regions = [0] * 256
        self.staged_low = 0
        self.gate_holdoff = GATE_HOLDOFF_RESET
        self.test_ctrl = 0
        self.counters = {address: 0 for address in (
            REG_FILL_DROPPED, REG_TX_REQUESTS, REG_RX_REQUESTS,
            REG_TX_FAULTS, REG_RX_FAULTS, REG_WALKS, REG_FILLS)}
        self.slices = [Slice(index, self.missq_depth, self.slot_count)
                       for index in range(SLICE_COUNT)]
        self.walk_queue = deque()
        self.responses = []
        self.serial = 0
        self.outstanding = []
        self.held = deque()
        self.invalidation = None
        self.queued_invalidation = None
        self.completed_invalidations = 0

        if waiting_region is not None:
            self._start_invalidation(waiting_region)

    # REGISTER PORT

    def read(self, address):
        if self.write_pending:
            raise RuntimeError("register access while a write waits")
        address &= 0xFFF8
        decoded = table_address(address)
        if decoded:
            table, index, half = decoded
            if table == "endpoint":
                return self.endpoints[index]
            word = self.regions[index]
            return word >> 64 if half == "high" else word & ((1 << 64) - 1)
        if address == REG_ID:
            return ID_VALUE
        if address == REG_GATE_HOLDOFF:
            return self.gate_holdoff
        if address == REG_TEST_CTRL:
            return self.test_ctrl
        if address == REG_INV_STATUS:
            return self.inv_status()
        return self.counters.get(address, 0)

    def write(self, address, data):
        """Perform a write. False means not yet acknowledged (INV_CMD waits)."""
        if self.write_pending:
            raise RuntimeError("register access while a write waits")
        address &= 0xFFF8
        data &= (1 << 64) - 1
        decoded = table_address(address)
        if decoded:
            table, index, half = decoded
            if table == "endpoint":
                self.endpoints[index] = data
            elif half == "low":
                self.staged_low = data
            else:
                self.regions[index] = region_hi_write(
                    self.regions[index], self.staged_low, data,
                    self.test_ctrl & 1)
            return True
        if address == REG_GATE_HOLDOFF:
            self.gate_holdoff = data & 0xFF
        elif address == REG_TEST_CTRL:
            self.test_ctrl = data & 1
        elif address == REG_INV_CMD:
            if self.invalidation is not None:
                self.queued_invalidation = data & 0xFF
                return False
            self._start_invalidation(data & 0xFF)
            return self.invalidation is None or self.invalidation.phase == "running"
        return True

    @property
    def write_pending(self):
        if self.queued_invalidation is not None:
            return True
        return self.invalidation is not None and self.invalidation.phase == "hold"

    def inv_status(self):
        busy = self.invalidation is not None
        scrub = busy and self.invalidation.phase == "hold"
        return int(busy) | int(scrub) << 1 | (self.completed_invalidations & 0xFFFF) << 16

    def set_endpoint(self, index, region, base, permissions=0xF, valid=True):
        word = Endpoint(base, region, permissions, valid).encode()
        return self.write(ENDPOINT_BASE + 8 * index, word)

    def set_region(self, index, base, length, size, generation=0, valid=True):
        word = Region(base, length, generation, size, valid).encode()
        self.write(REGION_BASE + 16 * index, word & ((1 << 64) - 1))
        return self.write(REGION_BASE + 16 * index + 8, word >> 64)

    def load_generation(self, region, generation):
        """Set a region's generation through TEST_CTRL[0]."""
        word = self.regions[region] & ~GENERATION_MASK | generation << GENERATION_SHIFT
        self.write(REG_TEST_CTRL, 1)
        self.write(REGION_BASE + 16 * region, word & ((1 << 64) - 1))
        self.write(REGION_BASE + 16 * region + 8, word >> 64)
        self.write(REG_TEST_CTRL, 0)

    def generation(self, region):
        return Region.decode(self.regions[region]).generation

    # LOOKUPS

    def lookup(self, port, tag, endpoint, offset, length, access):
        self._count(REQUEST_COUNTERS[port])
        return self._admit((port, tag, endpoint, offset, length, access))

    def _admit(self, request):
        if self.invalidation is not None and self.invalidation.phase == "hold":
            self.held.append(request)
            return LookupResult("stall")
        return self._ingress(*request)

    def _ingress(self, port, tag, endpoint, offset, length, access):
        endpoint_word = self.endpoints[endpoint]
        region_word = self.regions[Endpoint.decode(endpoint_word).region]
        translation = translate(endpoint_word, region_word, offset, length, access)
        if translation.fault:
            response = self._respond(port, tag, 0, 0, translation.fault)
            return LookupResult("fault", response)

        pending = Pending(port, tag, access, translation, self.serial)
        self.outstanding.append(pending)
        slice_ = self.slices[translation.slice]
        result = None
        if not slice_.waiting:
            result = self._slice_lookup(slice_, pending)
        if result is None:
            slice_.waiting.append(pending)
            result = LookupResult("stall", slice=slice_.index, set=translation.set)
        return result

    def _slice_lookup(self, slice_, pending):
        """Hit, merge or walk. None when the miss queue has no room."""
        translation = pending.translation
        result = LookupResult("hit", slice=slice_.index, set=translation.set)

        # tag compare
        way = slice_.find_way(translation)
        if way is not None:
            stored = slice_.ways[translation.set][way]
            self.outstanding.remove(pending)
            result.way = way
            result.response = self._respond(
                pending.port, pending.tag,
                *answer(stored.frame, stored.attr, translation.iova,
                        translation.size, pending.access))
            self._progress_invalidation()
            return result

        # merge or new walk
        if slice_.slots_used >= slice_.slot_count:
            return None
        number = slice_.find_entry(translation.key)
        if number is None:
            number = slice_.free_entry()
            if number is None:
                return None
            entry = slice_.entries[number]
            entry.state = "WAIT"
            entry.key = translation.key
            entry.set = translation.set
            entry.no_install = False
            entry.slots = []
            walk = Walk(slice_.index << 4 | number, translation.region,
                        translation.vpn, translation.size, pending.access)
            self.walk_queue.append(walk)
            result.kind = "miss"
            result.walk = walk
        else:
            result.kind = "merge"

        slice_.entries[number].slots.append(RequestSlot(
            pending.port, pending.tag, pending.access,
            translation.iova, pending.serial))
        result.entry = number
        return result

    def _retry_waiting(self, slice_):
        while slice_.waiting:
            if self._slice_lookup(slice_, slice_.waiting[0]) is None:
                return
            slice_.waiting.popleft()

    # WALKS AND FILLS

    def take_walk(self):
        if not self.walk_queue:
            return None
        self._count(REG_WALKS)
        return self.walk_queue.popleft()

    def fill(self, fill_id, frame, attr, fault=0):
        """Deliver a fill. Returns its responses, or None when dropped."""
        before = len(self.responses)
        if not self.fill_begin(fill_id, frame, attr, fault):
            return None
        slice_index = fill_id >> 4 & 0x3
        if self.slices[slice_index].entries[fill_id & 0xF].state == "FILLING":
            self.fill_end(slice_index)
        return self.responses[before:]

    def fill_begin(self, fill_id, frame, attr, fault=0):
        """Accept a fill and run its read slot. False when the fill is dropped."""
        self._count(REG_FILLS)
        slice_ = self.slices[fill_id >> 4 & 0x3]
        number = fill_id & 0xF
        if number >= len(slice_.entries) or slice_.entries[number].state != "WAIT":
            self._count(REG_FILL_DROPPED)
            return False
        if any(entry.state == "FILLING" for entry in slice_.entries):
            raise RuntimeError("one fill at a time passes through a slice")
        entry = slice_.entries[number]

        if fault or entry.no_install:
            self._answer_entry(slice_, entry, frame, attr, fault)
            return True

        entry.state = "FILLING"
        entry.victim = slice_.choose_victim(entry.set, entry.key, entry.key[3] >> 10)
        entry.frame = frame & FRAME_MASK
        entry.attr = attr & ATTR_MASK
        return True

    def fill_end(self, slice_index):
        """Run the write slot of the fill in progress in a slice."""
        slice_ = self.slices[slice_index]
        entry = next(entry for entry in slice_.entries if entry.state == "FILLING")
        region, generation, size, page = entry.key
        slice_.ways[entry.set][entry.victim] = Way(
            True, region, generation, size, page >> 10, entry.frame, entry.attr)
        self._answer_entry(slice_, entry, entry.frame, entry.attr, 0)

    def _answer_entry(self, slice_, entry, frame, attr, fault):
        size = entry.key[2]
        for slot in entry.slots:
            self._take_outstanding(slot.port, slot.tag, slot.serial)
            if fault:
                self._respond(slot.port, slot.tag, 0, 0, fault)
            else:
                self._respond(slot.port, slot.tag,
                              *answer(frame, attr, slot.iova, size, slot.access))
        entry.state = "FREE"
        entry.slots = []
        entry.no_install = False
        self._retry_waiting(slice_)
        self._progress_invalidation()

    # RESPONSES

    def _take_outstanding(self, port, tag, serial):
        for pending in self.outstanding:
            if pending.port == port and pending.tag == tag and pending.serial == serial:
                self.outstanding.remove(pending)
                return pending
        raise RuntimeError("slot without an outstanding request")

    def _respond(self, port, tag, frame, attr, fault):
        response = Response(port, tag, frame, attr, fault)
        self.responses.append(response)
        if fault:
            self._count(FAULT_COUNTERS[port])
        return response

    def pop_responses(self):
        responses, self.responses = self.responses, []
        return responses

    def _count(self, address):
        self.counters[address] = (self.counters[address] + 1) & COUNTER_MASK

    # INVALIDATION

    def _start_invalidation(self, region):
        stored = Region.decode(self.regions[region])
        wrap = stored.generation == 0xFFFF
        self.invalidation = Invalidation(region, self.serial + 1, wrap,
                                         "hold" if wrap else "running")
        if not wrap:
            self._bump(region, stored.generation + 1)
            for slice_ in self.slices:
                for entry in slice_.entries:
                    if entry.state == "WAIT" and entry.key[0] == region:
                        entry.no_install = True
        self._progress_invalidation()

    def _bump(self, region, generation):
        word = self.regions[region] & ~GENERATION_MASK
        self.regions[region] = word | generation << GENERATION_SHIFT
        self.serial += 1

    def _progress_invalidation(self):
        invalidation = self.invalidation
        if invalidation is None:
            return

        # wrap: drain, scrub, then write generation zero
        if invalidation.phase == "hold":
            if self.outstanding:
                return
            for slice_ in self.slices:
                slice_.scrub(invalidation.region)
            self._bump(invalidation.region, 0)
            invalidation.phase = "running"
            held, self.held = self.held, deque()
            for request in held:
                self._admit(request)
            if self.invalidation is not invalidation:
                return

        if any(pending.serial < invalidation.serial for pending in self.outstanding):
            return
        self.invalidation = None
        self.completed_invalidations += 1
        if self.queued_invalidation is not None:
            region, self.queued_invalidation = self.queued_invalidation, None
            self._start_invalidation(region)
