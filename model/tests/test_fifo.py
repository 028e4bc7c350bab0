from model.fifo import HostSide, LaneSide, bo_depth_write, fill
from model.params import HOST_READY_MAX_FILL


def run_host(edges, read_ptr_sync=0):
    host = HostSide()
    host.release()
    peak = 0
    ready_faults = []
    for _ in range(edges):
        host.edge(True, 0, read_ptr_sync)
        current = fill(host.write_ptr, read_ptr_sync)
        peak = max(peak, current)
        pending = 1 if host.ingress is not None else 0
        if host.ready and current + pending > HOST_READY_MAX_FILL:
            ready_faults.append(current)
    return peak, ready_faults


def test_host_ready_stops_at_fill_124():
    peak, faults = run_host(400)
    assert peak == HOST_READY_MAX_FILL + 1 and faults == []


def test_host_ready_check_flags_late_drop():
    host = HostSide()
    host.release()
    for _ in range(130):
        host.edge(True, 0, 0)
        host.ready = True
    assert fill(host.write_ptr, 0) > 124


def test_underflow_passes_zero_word_and_holds_pointer():
    lane = LaneSide(depth=4)
    assert lane.carry(3) == (None, False, False)
    assert lane.carry(4) == (None, False, True) and lane.running
    assert lane.carry(4) == (0, True, False)
    for address in (1, 2, 3):
        assert lane.carry(4) == (address, False, False)
    assert lane.carry(4) == (None, False, False) and lane.underflow
    assert lane.read_ptr == 4


def test_buildout_reseats_at_first_carry_with_depth():
    lane = LaneSide(depth=64)
    lane.running = True
    lane.read_ptr = 10
    for write_ptr in range(11, 80):
        lane.carry(write_ptr)
    lane.request_buildout()
    assert lane.carry(lane.read_ptr + 63)[2] is False
    write_ptr = (lane.read_ptr + 64) % 256
    old = lane.read_ptr % 128
    address, realign, taken = lane.carry(write_ptr)
    assert taken and not realign and address == old
    assert lane.read_ptr == (write_ptr - 64) % 256 and lane.buildouts == 1
    address, realign, taken = lane.carry(write_ptr)
    assert not taken and realign and address == (write_ptr - 64) % 128 == old
    assert lane.read_ptr == (write_ptr - 63) % 256


def test_depth_limits():
    assert [bo_depth_write(v) for v in (0, 3, 4, 64, 120, 121, 127)] == [4, 4, 4, 64, 120, 120, 120]
