"""Transaction-level reference model of the Warminster-CE constant engine."""

LINES = 2048
BEATS = 1024
BEAT_BYTES = 32
MAX_HELD = 8
MIN_RING_SIZE = (1 + BEATS) * BEAT_BYTES
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

OKAY = 0
SLVERR = 2
DECERR = 3

ERROR_WRITE = 1
ERROR_READ = 2
ERROR_CONSUMED = 4

SNAPSHOT_VALID = 1 << 31
SNAPSHOT_LOST = 1 << 30


class ModelError(Exception):
    pass


def mix(value):
    """64-bit mixing function, the same as the testbench's."""
    z = (value * 0x9E3779B97F4A7C15) & MASK64
    z ^= z >> 29
    z = (z * 0xBF58476D1CE4E5B9) & MASK64
    z ^= z >> 32
    return z & MASK32


def update_data(tag):
    """128-bit update data expanded from a 32-bit tag."""
    data = 0
    for dword in range(4):
        data |= mix((1 << 60) | (tag << 8) | dword) << (32 * dword)
    return data


def memory_initial(beat_address):
    """Contents of a fabric memory beat that was never written."""
    data = 0
    for dword in range(8):
        data |= mix((2 << 60) | (beat_address << 3) | dword) << (32 * dword)
    return data


def effective_beats(beats):
    return min(beats, BEATS)


class Snapshot:
    def __init__(self, index, ring, version, first, beats, base, size, offset,
                 data, epoch, error=None):
        self.index = index
        self.ring = ring
        self.version = version
        self.first = first
        self.beats = beats
        self.base = base
        self.size = size
        self.offset = offset
        self.data = data            # list of (256-bit data, 8-bit known mask)
        self.epoch = epoch
        self.error = error          # None or (position, response)
        self.reported = False

    @property
    def nbytes(self):
        return (1 + self.beats) * BEAT_BYTES

    def header(self):
        return (self.version | (self.ring << 16) | (self.first << 32)
                | (self.beats << 64))

    def address(self, position):
        return self.base + (self.offset + BEAT_BYTES * position) % self.size


class Ring:
    def __init__(self):
        self.staged = 0
        self.base = 0
        self.size = 0
        self.write_offset = 0
        self.read_offset = 0
        self.version = 0
        self.held = []              # snapshots written and not yet consumed
        self.certain = True
        self.offsets_open = False   # offsets left by a commit that met a free


class CeModel:
    """Takes transfers in acceptance order. State that depends on timing, such
    as how far the draw engine has got with its consumed pulses, stays
    uncertain until a barrier settles it, and a read that depends on it raises
    ModelError, so that no case can expect a value the engine may not show."""

    def __init__(self):
        self.memory = {}            # beat address -> (data, known mask)
        self.snapshots = []
        self.epoch = 0
        self.settled_snapshots = 0  # snapshots known to have finished writing
        self.core_reset()
        self.epoch = 0

    # Core reset

    def core_reset(self):
        # Writes in flight may or may not have landed.
        for snap in self.snapshots[self.settled_snapshots:]:
            for position in range(1 + snap.beats):
                beat = snap.address(position) >> 5
                old = self.memory.get(beat, (memory_initial(beat), 0xFF))
                self.memory[beat] = (old[0], 0)
        self.settled_snapshots = len(self.snapshots)
        self.epoch += 1
        self.data = [0] * LINES
        self.known = [0] * LINES
        self.rings = [Ring() for _ in range(4)]
        self.error = 0
        self.error_certain = True
        self.error_snapshot = 0
        self.failing_open = 0       # failing snapshots not yet known to be reported
        self.capture_open = False
        self.lost_open = False      # a miss under way that will set LOST
        self.pending = None         # dump accepted and waiting for space
        self.hold = False           # draw engine holds its consumed pulses
        self.command_open = False
        self.in_reset = False

    # Staging RAM

    def update(self, line, mask, data):
        for dword in range(4):
            if mask >> dword & 1:
                shift = 32 * dword
                self.data[line] &= ~(MASK32 << shift)
                self.data[line] |= data & (MASK32 << shift)
                self.known[line] |= 1 << dword

    def staging_beat(self, beat):
        low, high = 2 * beat, 2 * beat + 1
        data = self.data[low] | (self.data[high] << 128)
        known = self.known[low] | (self.known[high] << 4)
        return data, known

    # Memory

    def memory_read(self, beat_address):
        return self.memory.get(beat_address,
                               (memory_initial(beat_address), 0xFF))

    def memory_write(self, beat_address, data, known):
        self.memory[beat_address] = (data, known)

    # Commands

    def dump(self, ring, first, beats, error=None):
        beats = effective_beats(beats)
        if beats == 0:
            return None
        if self.pending is not None:
            raise ModelError("dump accepted while another waits")
        data = [self.staging_beat((first + i) % BEATS) for i in range(beats)]
        self.pending = dict(ring=ring, first=first, beats=beats, data=data,
                            error=error)
        self.command_open = True
        self.rings[ring].certain = False if self.rings[ring].size else True
        self.error_certain = False
        return self.try_start()

    def lacks_space(self, ring, need):
        r = self.rings[ring]
        if r.size == 0:
            return True
        held = sum(s.nbytes for s in r.held)
        return held + need > r.size or len(r.held) >= MAX_HELD

    def try_start(self):
        if self.pending is None:
            return None
        p = self.pending
        r = self.rings[p["ring"]]
        need = (1 + p["beats"]) * BEAT_BYTES
        if r.size == 0:
            return None
        if r.offsets_open:
            raise ModelError("dump to ring %d whose offsets are open" % p["ring"])
        if self.lacks_space(p["ring"], need):
            if self.hold:
                return None
            # The draw engine consumes on its own, so the dump will start
            # once enough of the oldest snapshots have gone.
            while self.lacks_space(p["ring"], need):
                if not r.held:
                    raise ModelError("ring can never hold the snapshot")
                self.free_oldest(p["ring"])
            r.certain = False
        snap = Snapshot(len(self.snapshots), p["ring"], r.version, p["first"],
                        p["beats"], r.base, r.size, r.write_offset, p["data"],
                        self.epoch, p["error"])
        r.version = (r.version + 1) & 0xFFFF
        r.write_offset = (r.write_offset + need) % r.size
        r.held.append(snap)
        r.certain = False
        self.snapshots.append(snap)
        self.pending = None
        header = snap.header()
        self.memory_write(snap.address(0) >> 5, header, 0xFF)
        for i, (data, known) in enumerate(snap.data):
            self.memory_write(snap.address(1 + i) >> 5, data, known)
        if snap.error is not None:
            self.error |= ERROR_WRITE
            self.capture(snap)
        return snap

    def snapshot_cycle(self, failing, clear, ring=0, version=0):
        """ERROR_SNAPSHOT in one clk cycle. failing is a report handshake
        with de_snap_error, clear the cycle in which a write with bit 31 set
        takes effect. A failing report in the cycle of a clear is captured
        and is no miss, and the clear then leaves LOST at 0:
          capture = failing and (not VALID or clear)
          miss    = failing and VALID and not clear
          VALID   = capture or (VALID and not clear)
          LOST    = miss or (LOST and not clear)"""
        valid = bool(self.error_snapshot & SNAPSHOT_VALID)
        lost = bool(self.error_snapshot & SNAPSHOT_LOST)
        capture = failing and (not valid or clear)
        miss = failing and valid and not clear
        valid = capture or (valid and not clear)
        lost = miss or (lost and not clear)
        fields = self.error_snapshot & 0x3FFFF
        if capture:
            fields = (ring << 16) | version
        self.error_snapshot = (fields | (SNAPSHOT_VALID if valid else 0)
                               | (SNAPSHOT_LOST if lost else 0))
        return capture, miss

    def capture(self, snap):
        """A failing report, taken when its snapshot starts. Reports come in
        dump order and a clearing write is refused while one may be under
        way, so the register's value once the report is known to be done is
        the same. Until then a read of it depends on timing if the report
        changes it: a capture, or a miss that sets LOST."""
        self.failing_open += 1
        lost = self.error_snapshot & SNAPSHOT_LOST
        capture, miss = self.snapshot_cycle(True, False, snap.ring, snap.version)
        if capture:
            self.capture_open = True
        if miss and not lost:
            self.lost_open = True

    def free_oldest(self, ring):
        r = self.rings[ring]
        snap = r.held.pop(0)
        r.read_offset = (r.read_offset + snap.nbytes) % r.size

    def load(self, first, beats, address, error_beat=None):
        beats = effective_beats(beats)
        if beats == 0:
            return
        if self.pending is not None:
            raise ModelError("load accepted while a dump waits")
        start = address >> 5
        for i in range(beats):
            data, known = self.memory_read(start + i)
            beat = (first + i) % BEATS
            self.data[2 * beat] = data & ((1 << 128) - 1)
            self.data[2 * beat + 1] = data >> 128
            self.known[2 * beat] = known & 0xF
            self.known[2 * beat + 1] = known >> 4
        if error_beat is not None and error_beat < beats:
            self.error |= ERROR_READ
        self.error_certain = False
        self.command_open = True

    # Draw engine

    def set_hold(self, hold, certain=True):
        self.hold = hold
        if not hold:
            for r in self.rings:
                if r.held:
                    r.certain = False
            self.try_start()

    def consume(self, ring):
        """Explicit consumed pulse. Returns True when the ring had none."""
        r = self.rings[ring]
        if not r.certain:
            raise ModelError("consumed pulse on a ring in an uncertain state")
        if r.held and not r.held[0].reported:
            raise ModelError("consumed pulse before the snapshot is reported")
        if not r.held:
            self.error |= ERROR_CONSUMED
            return True
        self.free_oldest(ring)
        self.try_start()
        return False

    def commit_meets_consume(self, ring, value):
        """A RING_SIZE write of value, under way when the consumed pulse of
        the ring's only snapshot arrives. If the pulse takes effect first,
        the write is accepted and sets both offsets to 0. If the write does,
        it completes with PSLVERR and the pulse then frees the snapshot.
        Which comes first depends on timing, so the write's PSLVERR is open,
        and so are the offsets until the next accepted commit unless both
        orders leave the same ones. Returns the (write, read) offsets after
        the refused write and after the accepted one."""
        r = self.rings[ring]
        if not r.certain or len(r.held) != 1 or not r.held[0].reported:
            raise ModelError("ring %d must hold one reported snapshot" % ring)
        if self.pending is not None and self.pending["ring"] == ring:
            raise ModelError("a dump waits for ring %d" % ring)
        if value != r.size or r.staged != r.base:
            raise ModelError("both orders must leave the same base and size")
        self.free_oldest(ring)
        refused = (r.write_offset, r.read_offset)
        accepted = (0, 0)
        r.write_offset, r.read_offset = accepted
        r.offsets_open = refused != accepted
        return refused, accepted

    def consume_with_report(self, ring):
        """Consumed pulse in the cycle that reports the ring's only snapshot.
        It frees nothing and sets the consumed-error bit."""
        r = self.rings[ring]
        if not r.held or any(s.reported for s in r.held):
            raise ModelError("ring %d must hold only unreported snapshots" % ring)
        self.error |= ERROR_CONSUMED

    def barrier(self, command_done, consume_all):
        """Every started snapshot has been reported, with command_done no
        command is open, and with consume_all every snapshot has also been
        consumed.  Returns the number of reports expected by then."""
        if command_done:
            if self.pending is not None:
                raise ModelError("barrier waits for a dump that cannot start")
            self.command_open = False
        for snap in self.snapshots:
            if snap.epoch == self.epoch:
                snap.reported = True
        if command_done:
            self.settled_snapshots = len(self.snapshots)
            self.error_certain = True
        self.failing_open = 0
        self.capture_open = False
        self.lost_open = False
        for index, r in enumerate(self.rings):
            if consume_all:
                while r.held:
                    self.free_oldest(index)
            if self.pending is None or self.pending["ring"] != index:
                r.certain = True
            elif self.hold or r.size == 0:
                r.certain = True
        return sum(1 for s in self.snapshots if s.epoch == self.epoch)

    # Registers

    def decode(self, address):
        address &= 0xFFC
        if address < 0x80:
            ring, offset = address >> 5, address & 0x1F
            if offset <= 0x14:
                return ring, offset
            return None, None
        if address in (0x80, 0x84, 0x88):
            return -1, address
        return None, None

    def ring_idle(self, ring):
        r = self.rings[ring]
        if not r.certain:
            raise ModelError("ring %d state depends on timing" % ring)
        return not r.held

    def apb_read(self, address):
        """Returns (data, pslverr)."""
        if self.in_reset:
            return 0, 1
        ring, offset = self.decode(address)
        if ring is None:
            return 0, 1
        if ring == -1:
            if offset == 0x80:
                if not self.error_certain:
                    raise ModelError("ERROR read depends on timing")
                return self.error, 0
            if offset == 0x88:
                if self.capture_open or self.lost_open:
                    raise ModelError("ERROR_SNAPSHOT read depends on timing")
                return self.error_snapshot, 0
            if self.pending is not None:
                return 0b011, 0
            if self.command_open:
                raise ModelError("ENGINE_STATUS read depends on timing")
            return 0, 0
        r = self.rings[ring]
        if offset == 0x00:
            return r.staged & 0xFFFFFFE0, 0
        if offset == 0x04:
            return (r.staged >> 32) & 0xFF, 0
        if offset == 0x08:
            return r.size, 0
        if not r.certain:
            raise ModelError("ring %d register read depends on timing" % ring)
        if r.offsets_open and offset in (0x0C, 0x10):
            raise ModelError("ring %d offsets depend on timing" % ring)
        if offset == 0x0C:
            return r.write_offset, 0
        if offset == 0x10:
            return r.read_offset, 0
        waiting = self.pending is not None and self.pending["ring"] == ring
        return (len(r.held) | (int(waiting) << 5) | (r.version << 16)), 0

    def apb_write(self, address, value):
        """Returns pslverr."""
        if self.in_reset:
            return 1
        ring, offset = self.decode(address)
        if ring is None:
            return 1
        if ring == -1:
            if offset == 0x80:
                self.error &= ~(value & 7)
                return 0
            if offset == 0x88:
                if value & SNAPSHOT_VALID:
                    # Whether a failing report lands before, in or after the
                    # clear's cycle would decide what the register holds.
                    if self.failing_open:
                        raise ModelError("ERROR_SNAPSHOT cleared while a "
                                         "failing report may be under way")
                    self.snapshot_cycle(False, True)
                return 0
            return 1
        r = self.rings[ring]
        if offset == 0x00:
            r.staged = (r.staged & ~0xFFFFFFFF) | (value & 0xFFFFFFE0)
            return 0
        if offset == 0x04:
            r.staged = (r.staged & 0xFFFFFFFF) | ((value & 0xFF) << 32)
            return 0
        if offset == 0x08:
            if value & 0x1F or value < MIN_RING_SIZE:
                return 1
            if not self.ring_idle(ring):
                return 1
            r.base = r.staged
            r.size = value
            r.write_offset = 0
            r.read_offset = 0
            r.offsets_open = False
            if self.pending is not None and self.pending["ring"] == ring:
                self.try_start()
            return 0
        return 1
