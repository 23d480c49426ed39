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
        self.low_edges = 0

    def write_staging(self, config):
        self.staging = copy.deepcopy(config)

    def edge(self, reset=False, apply_write=False):
        # ahb_hresetn reaches staging and CTRL through two synchronizer stages, so the first two edges
        # with it low run as usual: a write that ends its data phase there takes effect, and a pending
        # APPLY can start. From the third such edge the reset wins over a start, and an open handshake
        # runs on.
        self.low_edges = self.low_edges + 1 if reset else 0
        if self.low_edges > 2:
            self.staging = copy.deepcopy(self.reset_config)
            self.pending = False
            return

        # A start copies staging as it stood before this edge
        started = self.pending and not self.open
        if started:
            self.held = copy.deepcopy(self.staging)
            self.open = True
            self.pending = False
            self.captures.append(copy.deepcopy(self.held))
        if apply_write:
            self.pending = True

    def close(self):
        self.open = False

    def ctrl(self):
        # CTRL.APPLY reads 1 while an APPLY is pending or the handshake it opened is open, reset or not
        return 1 if self.pending or self.open else 0
