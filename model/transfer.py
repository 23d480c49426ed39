"""hclk side of the configuration transfer, one hclk edge at a time."""

import copy

# STATUS.PLL_LOCK passes two synchronizer stages that the hclk reset clears
LOCK_STAGES = 2


def status_after_release(cycle, locked=True, running=True, valid=True):
    """STATUS[2:0] read in the cycle-th hclk cycle after ahb_hresetn rises, the first cycle being 1."""
    lock = locked and cycle > LOCK_STAGES
    return (1 if lock else 0) | (1 if running else 0) << 1 | (1 if valid else 0) << 2


class TransferSide:
    """Staging, CTRL.APPLY, the held copy and the configuration handshake as seen from hclk.

    The handshake's round trip through the core is not followed, so once open it stays open until
    close() is called. The held copy cannot change while it is open, so the core captures it as it
    stood when the handshake started. Only CTRL.APPLY depends on when the handshake closes, and the
    bench times that from STATUS.HANDSHAKE_OPEN.
    """

    def __init__(self, reset_config, held):
        self.reset_config = copy.deepcopy(reset_config)
        self.staging = copy.deepcopy(reset_config)
        self.held = copy.deepcopy(held)
        self.pending = False
        self.open = False
        self.captures = []
        self.port_low = [False, False]

    def write_staging(self, config):
        self.staging = copy.deepcopy(config)

    def edge(self, reset=False, apply_write=False):
        """One hclk edge. reset: ahb_hresetn low at this edge. apply_write: a write of CTRL.APPLY ends its data
        phase here."""
        # The bus takes ahb_hresetn at once, so a write whose address phase saw it low has no effect
        write = apply_write and not self.port_low[-1]

        # Staging, CTRL and the handshake start see the port through two synchronizer stages, so they are in
        # reset at the edges two after those with the port low. The write of the first transfer after the
        # release wins over that tail.
        in_reset = self.port_low[-2]
        self.port_low = [self.port_low[-1], reset]
        if in_reset:
            self.staging = copy.deepcopy(self.reset_config)
            self.pending = write
            return

        # A start copies staging as it stood before this edge
        if self.pending and not self.open:
            self.held = copy.deepcopy(self.staging)
            self.open = True
            self.pending = False
            self.captures.append(copy.deepcopy(self.held))
        if write:
            self.pending = True

    def close(self):
        self.open = False

    def ctrl(self):
        # CTRL.APPLY reads 1 while an APPLY is pending or the handshake it opened is open, reset or not
        return 1 if self.pending or self.open else 0
