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
    assert planes.bits() == 0x2 and planes.at_once(1, change_pending=False)
    planes.cells[1] = 62
    planes.settle()
    assert planes.bits() == 0 and not planes.at_once(1, change_pending=False)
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


def test_pending_plane_change_charges_the_old_plane():
    segmenter = Segmenter()
    planes = PlaneState()
    planes.cells[0] = 63
    planes.cells[1] = 63
    segmenter.plane[0] = 1
    assert segmenter.change_pending(0)

    # both planes full: the packet expires on plane 0, which stays discarding
    assert not planes.at_once(segmenter.owning_plane(0), segmenter.change_pending(0))
    assert segmenter.segment(packet(200, 0), discard_after=0) == []
    segmenter.expire(planes, 0)
    planes.settle()
    assert read_xoff_word(planes, 0x3) == 0x13
    assert planes.at_once(segmenter.owning_plane(8), segmenter.change_pending(8))

    # plane 0 drains, and the next packet still waits for plane 1 and is discarded
    planes.cells[0] = 0
    planes.settle()
    assert segmenter.change_pending(0)
    assert segmenter.segment(packet(200, 0), discard_after=0) == []
    segmenter.expire(planes, 0)
    planes.settle()
    assert read_xoff_word(planes, 0x2) == 0x02
    assert segmenter.counters["discarded_packets"] == 2

    # plane 1 drains and the context moves, with no sequence number used by the discards
    planes.cells[1] = 0
    cells = segmenter.segment(packet(200, 0))
    assert [cell.plane for cell in cells] == [1] * 4
    assert [cell.sequence for cell in cells] == [0, 1, 2, 3]
    assert not segmenter.change_pending(0) and segmenter.owning_plane(0) == 1


def test_closing_cell_moves_the_context():
    segmenter = Segmenter()
    segmenter.plane[5] = 3
    cells = segmenter.segment(packet(500, 5), discard_after=2)
    assert cells[-1].plane == 3 and cells[-1].abort
    assert segmenter.owning_plane(5) == 3
