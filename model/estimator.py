# =============================================================================
# estimator.py - tile threshold estimator
# =============================================================================

from dataclasses import dataclass

BUCKETS = 32


@dataclass
class EstimatorConfig:
    threshold_init: int = 0x3C00
    target_count: int = 252
    smooth_shift: int = 2
    lower_window: int = 4
    hist_base: int = 0x70


def candidate(histogram, config):
    """Threshold candidate (15-bit pattern) from the summed histogram."""
    if len(histogram) != BUCKETS:
        raise ValueError("histogram needs 32 buckets")
    bucket = 0
    above = 0
    for b in range(BUCKETS - 1, -1, -1):
        above += histogram[b]
        if above >= config.target_count:
            bucket = b
            break
    return min(config.hist_base + bucket, 254) << 7


class Estimator:
    """Smoothed threshold with a window of low tiles before it is lowered.

    thresholds() gives the value applied to each new tile: threshold_init for
    the first two tiles after a start, then the state after the update from
    the tile two earlier.
    """

    def __init__(self, config=None):
        self.config = config or EstimatorConfig()
        self.start()

    def start(self):
        self.current = self.config.threshold_init & 0x7FFF
        self.low_run = 0
        self.pending = [self.config.threshold_init & 0x7FFF] * 2

    def update(self, histogram):
        config = self.config
        difference = candidate(histogram, config) - self.current
        if difference >= 0:
            self.current += difference >> config.smooth_shift
            self.low_run = 0
        else:
            self.low_run = min(self.low_run + 1, 15)
            if self.low_run >= config.lower_window:
                self.current += difference >> config.smooth_shift
        self.current &= 0x7FFF
        self.pending.append(self.current)
        return self.current

    def next_threshold(self):
        """Threshold for the next tile to enter; call once per tile, before its update."""
        return self.pending.pop(0)
