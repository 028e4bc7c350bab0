"""FIFO pointers, host_ready, underflow and build-out."""

from .params import (BO_DEPTH_MAX, BO_DEPTH_MIN, BO_DEPTH_RESET,
                     FIFO_PTR_MOD, HOST_READY_MAX_FILL)


def fill(ahead, behind):
    return (ahead - behind) % FIFO_PTR_MOD


def bo_depth_write(value):
    return max(BO_DEPTH_MIN, min(BO_DEPTH_MAX, value & 0x7F))


class HostSide:
    """clk_host side: ingress register, write pointer and host_ready flop."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.write_ptr = 0
        self.ingress = None
        self.ready = False
        self.in_reset = True

    def release(self):
        self.in_reset = False

    def edge(self, valid, word, read_ptr_sync, lane_reset=False):
        """One clk_host edge; returns the (address, word) written, if any."""
        written = None
        if self.ingress is not None:
            written = (self.write_ptr % 128, self.ingress)
            self.write_ptr = (self.write_ptr + 1) % FIFO_PTR_MOD
        accepted = valid and self.ready
        self.ingress = word if accepted else None
        after_write = fill(self.write_ptr, read_ptr_sync) + (1 if accepted else 0)
        self.ready = (not self.in_reset and not lane_reset
                      and after_write <= HOST_READY_MAX_FILL)
        return written


class LaneSide:
    """Read pointer, build-out and underflow, evaluated at each NCO carry."""

    def __init__(self, depth=BO_DEPTH_RESET):
        self.depth = depth
        self.read_ptr = 0
        self.running = False
        self.pending = False
        self.underflow = False
        self.realign_next = False
        self.buildouts = 0

    def request_buildout(self):
        self.pending = True

    def carry(self, write_ptr_sync):
        """Returns (address or None, realign, buildout) of the read after this carry.

        A take carry reads the word at the old pointer while running, and nothing otherwise, and re-seats the
        pointer; the next carry reads at the re-seat address with the realign marker. address None with running
        set and no take is an underflow: a zero word is passed. Nothing is read while the lane side is not
        running.
        """
        if (self.pending or not self.running) and fill(write_ptr_sync, self.read_ptr) >= self.depth:
            address = self.read_ptr % 128 if self.running else None
            self.read_ptr = (write_ptr_sync - self.depth) % FIFO_PTR_MOD
            self.pending = False
            self.running = True
            self.realign_next = True
            self.buildouts += 1
            return address, False, True
        if not self.running:
            return None, False, False
        if fill(write_ptr_sync, self.read_ptr) == 0:
            self.underflow = True
            return None, False, False
        address = self.read_ptr
        self.read_ptr = (self.read_ptr + 1) % FIFO_PTR_MOD
        realign = self.realign_next
        self.realign_next = False
        return address % 128, realign, False
