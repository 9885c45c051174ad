from dataclasses import dataclass, field

from .cell import (CELL_PAYLOAD, MAX_PACKET, MIN_PACKET, SEQUENCE_MODULO, TAG_BYTES,
                   Cell, parse_tag)

CONTEXTS = 16
PLANES = 4
PLANE_CAP = 64
ORDINARY_PLACES = PLANE_CAP - 1


@dataclass
class PlaneState:
    """Cells held per plane and the discard flags that register 0x0010 shows in bits 7:4.

    discarding: an expiry while the plane was at its cap, held until the plane is below 63 cells.
    drained: an expiry of a packet whose context waited to leave the plane, held until the plane is empty.
    A packet discarded at once has not waited, so it is no expiry and sets neither flag.
    """
    cells: list = field(default_factory=lambda: [0] * PLANES)
    discarding: list = field(default_factory=lambda: [False] * PLANES)
    drained: list = field(default_factory=lambda: [False] * PLANES)

    def expire(self, plane):
        self.discarding[plane] = True

    def expire_leaving(self, plane):
        self.discarding[plane] = True
        self.drained[plane] = True

    def settle(self):
        """One cycle later: a plane below 63 cells stops discarding, and an empty plane forgets its drain expiry."""
        for plane in range(PLANES):
            if self.cells[plane] < ORDINARY_PLACES:
                self.discarding[plane] = False
            if self.cells[plane] == 0:
                self.drained[plane] = False

    def at_once(self, plane):
        return self.discarding[plane] and self.cells[plane] >= ORDINARY_PLACES

    def bits(self):
        return sum(1 << plane for plane in range(PLANES) if self.discarding[plane] or self.drained[plane])


@dataclass
class Segmenter:
    contexts: int = CONTEXTS
    tx_enable: bool = True
    sequence: dict = field(default_factory=dict)
    plane: dict = field(default_factory=dict)
    queued_plane: dict = field(default_factory=dict)
    counters: dict = field(default_factory=dict)

    def count(self, name, amount=1):
        self.counters[name] = self.counters.get(name, 0) + amount

    def plane_of(self, context):
        return self.plane.get(context, context % 4)

    def owning_plane(self, context):
        """Plane of the context's next packet, which is the old one while a plane change is pending."""
        return self.queued_plane.get(context, context % 4)

    def change_pending(self, context):
        return self.owning_plane(context) != self.plane_of(context)

    def leaving(self, planes, context):
        """The context's plane change waits for its old plane, which still holds cells."""
        return self.change_pending(context) and planes.cells[self.owning_plane(context)] > 0

    def at_once(self, planes, context):
        """The context's next packet is discarded without waiting for the discard limit.

        A context that waits to leave a plane belongs to that plane, so it is discarded at once while that plane
        discards at its cap, and also after a drain expiry there, because a plane held by XOFF may never empty.
        Otherwise the plane that its next cell would join judges it.
        """
        if self.leaving(planes, context):
            owner = self.owning_plane(context)
            return planes.drained[owner] or planes.at_once(owner)
        return planes.at_once(self.plane_of(context))

    def expire(self, planes, context):
        if self.leaving(planes, context):
            planes.expire_leaving(self.owning_plane(context))
        else:
            planes.expire(self.plane_of(context))

    def next_sequence(self, context):
        value = self.sequence.get(context, 0)
        self.sequence[context] = (value + 1) % SEQUENCE_MODULO
        return value

    def segment(self, data, cut_short=False, discard_after=None):
        """Cells of one data packet.

        cut_short: the packet ended with a new sop instead of eop.
        discard_after: the discard limit expired while cell number discard_after waited.
        """
        if len(data) < MIN_PACKET:
            raise ValueError("packet shorter than its tag and one payload byte")
        _, destination, context = parse_tag(data)
        beats = (len(data) + 15) // 16
        if context >= self.contexts:
            self.count("tx_bad_context")
            return []
        if not self.tx_enable:
            self.count("tx_disabled")
            return []

        plane = self.plane_of(context)
        oversize = len(data) > MAX_PACKET
        payload = data[TAG_BYTES:MAX_PACKET]
        closed = oversize or cut_short
        if oversize:
            self.count("oversize")
            self.count("dropped_beats", beats - MAX_PACKET // 16)
        if cut_short:
            self.count("cut_short")

        pieces = [payload[offset:offset + CELL_PAYLOAD] for offset in range(0, len(payload), CELL_PAYLOAD)]
        cells = []

        def add(piece, index, last, abort):
            cells.append(Cell(destination=destination, context=context,
                              sequence=self.next_sequence(context), first=index == 0,
                              last=last, abort=abort, plane=plane, length=len(piece),
                              payload=bytes(piece)))
            self.count("cells_queued")

        if discard_after is not None and discard_after < len(pieces):
            for index in range(discard_after):
                add(pieces[index], index, False, False)
            if discard_after > 0:
                add(b"\0", discard_after, True, True)
                self.queued_plane[context] = plane
            self.count("discarded_packets")
            dropped = beats - (TAG_BYTES + CELL_PAYLOAD * discard_after) // 16
            self.count("dropped_beats", max(dropped, 0))
            return cells

        for index, piece in enumerate(pieces):
            final = index == len(pieces) - 1
            boundary_cut = cut_short and not oversize and len(piece) == CELL_PAYLOAD
            add(piece, index, final and not boundary_cut, final and closed and not boundary_cut)
        if cut_short and not oversize and len(pieces[-1]) == CELL_PAYLOAD:
            add(b"\0", len(pieces), True, True)
        self.queued_plane[context] = plane
        if not closed:
            self.count("packets_queued")
        return cells
