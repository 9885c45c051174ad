from sar_model.cell import make_tag
from sar_model.config import Registers
from sar_model.segment import PlaneState, Segmenter


def packet(length, context):
    return make_tag(0x40, context) + bytes(length - 8)


def read_xoff_word(planes, xoff):
    return Registers(xoff=xoff, discarding=planes.bits()).read(0x0010)


def test_flag_holds_down_to_63_cells():
    planes = PlaneState()
    planes.cells[1] = 64
    planes.expire(1)
    planes.settle()
    assert read_xoff_word(planes, 0x2) == 0x22
    planes.cells[1] = 63
    planes.settle()
    assert planes.bits() == 0x2 and planes.at_once(1)
    planes.cells[1] = 62
    planes.settle()
    assert planes.bits() == 0 and not planes.at_once(1)
    planes.cells[1] = 63
    planes.settle()
    assert planes.bits() == 0


def test_expiry_below_63_cells_clears_a_cycle_later():
    planes = PlaneState()
    planes.cells[2] = 10
    planes.expire(2)
    assert planes.bits() == 0x4
    planes.settle()
    assert planes.bits() == 0


def test_pending_plane_change_is_judged_by_the_plane_it_waits_for():
    segmenter = Segmenter()
    planes = PlaneState()
    planes.cells[0] = 63
    planes.cells[1] = 63
    segmenter.plane[0] = 1
    assert segmenter.change_pending(0) and segmenter.leaving(planes, 0)

    # both planes full: the packet waits to leave plane 0 and expires there
    assert not segmenter.at_once(planes, 0)
    assert segmenter.segment(packet(200, 0), discard_after=0) == []
    segmenter.expire(planes, 0)
    planes.settle()
    assert read_xoff_word(planes, 0x3) == 0x13
    assert segmenter.at_once(planes, 8)
    assert segmenter.at_once(planes, 0)

    # plane 0 drains, and plane 1, which the packet now waits for, judges it and takes the expiry
    planes.cells[0] = 0
    planes.settle()
    assert read_xoff_word(planes, 0x2) == 0x02
    assert segmenter.change_pending(0) and not segmenter.leaving(planes, 0)
    assert not segmenter.at_once(planes, 0)
    assert segmenter.segment(packet(200, 0), discard_after=0) == []
    segmenter.expire(planes, 0)
    planes.settle()
    assert read_xoff_word(planes, 0x2) == 0x22
    assert segmenter.at_once(planes, 0) and segmenter.at_once(planes, 5)
    assert segmenter.counters["discarded_packets"] == 2

    # plane 1 drains and the context moves, with no sequence number used by the discards
    planes.cells[1] = 0
    planes.settle()
    assert not segmenter.at_once(planes, 0)
    cells = segmenter.segment(packet(200, 0))
    assert [cell.plane for cell in cells] == [1] * 4
    assert [cell.sequence for cell in cells] == [0, 1, 2, 3]
    assert not segmenter.change_pending(0) and segmenter.owning_plane(0) == 1


def test_leaving_a_held_plane_waits_for_one_expiry_only():
    segmenter = Segmenter()
    planes = PlaneState()
    planes.cells[0] = 1
    segmenter.plane[8] = 2

    # one cell held on plane 0 is enough to keep the change waiting
    assert segmenter.leaving(planes, 8) and not segmenter.at_once(planes, 8)
    segmenter.expire(planes, 8)
    planes.settle()
    assert read_xoff_word(planes, 0x1) == 0x11
    for _ in range(3):
        assert segmenter.at_once(planes, 8)

    # contexts that stay on plane 0 still have its free places
    assert not segmenter.at_once(planes, 0)

    # plane 0 empties, and the context's next packet goes to plane 2
    planes.cells[0] = 0
    planes.settle()
    assert planes.bits() == 0 and not segmenter.at_once(planes, 8)
    cells = segmenter.segment(packet(100, 8))
    assert [cell.plane for cell in cells] == [2, 2]


def test_closing_cell_moves_the_context():
    segmenter = Segmenter()
    segmenter.plane[5] = 3
    cells = segmenter.segment(packet(500, 5), discard_after=2)
    assert cells[-1].plane == 3 and cells[-1].abort
    assert segmenter.owning_plane(5) == 3


def test_leaving_a_discarding_plane_is_discarded_at_once():
    segmenter = Segmenter()
    planes = PlaneState()

    # context 6 expires at the cap of held plane 2
    planes.cells[2] = 63
    assert not segmenter.at_once(planes, 6)
    assert segmenter.segment(packet(120, 6), discard_after=0) == []
    segmenter.expire(planes, 6)
    planes.settle()
    assert read_xoff_word(planes, 0x4) == 0x44

    # context 2 moves to plane 1 and still belongs to plane 2, which discards at once
    segmenter.plane[2] = 1
    assert segmenter.leaving(planes, 2)
    assert segmenter.at_once(planes, 2)
    assert segmenter.segment(packet(120, 2), discard_after=0) == []
    planes.settle()
    assert read_xoff_word(planes, 0x4) == 0x44 and not planes.drained[2]

    # the other planes are not charged
    assert not any(segmenter.at_once(planes, context) for context in (0, 1, 3, 5))

    # plane 2 empties and context 2 starts on plane 1 at sequence 0
    planes.cells[2] = 0
    planes.settle()
    assert planes.bits() == 0 and not segmenter.at_once(planes, 2)
    cells = segmenter.segment(packet(120, 2))
    assert [cell.plane for cell in cells] == [1, 1]
    assert [cell.sequence for cell in cells] == [0, 1]
    assert segmenter.counters["discarded_packets"] == 2


def test_discard_at_once_after_a_cap_expiry_starts_no_drain_rule():
    segmenter = Segmenter()
    planes = PlaneState()

    # context 10 expires at the cap of held plane 2, and context 6, moved to plane 1, is discarded at once
    planes.cells[2] = 63
    segmenter.segment(packet(120, 10), discard_after=0)
    segmenter.expire(planes, 10)
    planes.settle()
    segmenter.plane[6] = 1
    assert segmenter.at_once(planes, 6)
    segmenter.segment(packet(120, 6), discard_after=0)
    planes.settle()
    assert read_xoff_word(planes, 0x4) == 0x44

    # XOFF ends and one cell leaves: no rule holds, and context 6 waits for plane 2 to empty
    planes.cells[2] = 62
    planes.settle()
    assert read_xoff_word(planes, 0x0) == 0x00
    assert segmenter.leaving(planes, 6) and not segmenter.at_once(planes, 6)
    planes.cells[2] = 0
    planes.settle()
    cells = segmenter.segment(packet(120, 6))
    assert [cell.plane for cell in cells] == [1, 1]


def test_discard_at_once_after_a_drain_expiry_starts_no_cap_rule():
    segmenter = Segmenter()
    planes = PlaneState()

    # context 7 waits to leave held plane 3 and expires, and plane 3 is then filled to 63 cells by context 11
    planes.cells[3] = 2
    segmenter.plane[7] = 1
    assert segmenter.leaving(planes, 7) and not segmenter.at_once(planes, 7)
    segmenter.segment(packet(120, 7), discard_after=0)
    segmenter.expire(planes, 7)
    planes.settle()
    assert read_xoff_word(planes, 0x8) == 0x88 and not planes.discarding[3]
    planes.cells[3] = 63
    planes.settle()
    assert read_xoff_word(planes, 0x8) == 0x88

    # context 7 is discarded at once by the drain rule, and context 11, which stays on plane 3, is not
    assert segmenter.at_once(planes, 7)
    segmenter.segment(packet(120, 7), discard_after=0)
    planes.settle()
    assert not planes.discarding[3]
    assert not segmenter.at_once(planes, 11)
