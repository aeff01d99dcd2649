import math
from dataclasses import dataclass

import numpy as np

from model.pixel import ParamSet, log2u

# Exposure cycles in microseconds (long, middle, short)
CYCLE_RATIO4 = (8000, 2000, 500)
CYCLE_RATIO8 = (16000, 2000, 250)

CODE_MIN = 0x001
CODE_MAX = 0xFFE


@dataclass(frozen=True)
class Sensor:
    full_well: float = 12000.0      # electrons
    read_noise: float = 4.0         # electrons rms
    black: int = 168                # codes
    full_code: int = 4000           # raw code at full well
    knee_fraction: float = 0.2      # top part of the signal range that is compressed
    full_slope: float = 0.5         # slope of the response at full well

    # The knee is y = s - (s - knee)^2 / (2 * span) above the knee, with s the linear
    # signal and y the output, both in codes above black. It has unit slope at the knee
    # and full_slope at full well, and stays invertible up to s = knee + span.

    @property
    def full_signal(self):
        return self.full_code - self.black

    @property
    def knee(self):
        return (1.0 - self.knee_fraction) * self.full_signal

    @property
    def span(self):
        return (self.full_signal - self.knee) / ((1.0 - self.full_slope) * (1.0 - (1.0 - self.full_slope) / 2.0))

    @property
    def full_linear(self):
        return self.knee + (1.0 - self.full_slope) * self.span

    @property
    def gain(self):
        return self.full_linear / self.full_well    # codes per electron

    @property
    def read_codes(self):
        return self.read_noise * self.gain

    # RESPONSE

    def compress(self, signal):
        signal = np.asarray(signal, dtype=np.float64)
        over = np.clip(signal - self.knee, 0.0, self.span)
        return signal - over * over / (2.0 * self.span)

    def expand(self, output):
        output = np.asarray(output, dtype=np.float64)
        top = self.knee + self.span / 2.0
        over = np.clip(output, None, top) - self.knee
        root = np.sqrt(np.clip(1.0 - 2.0 * np.maximum(over, 0.0) / self.span, 0.0, None))
        return np.where(over > 0, self.knee + self.span * (1.0 - root), output)

    def slope(self, signal):
        signal = np.asarray(signal, dtype=np.float64)
        return 1.0 - np.clip(signal - self.knee, 0.0, self.span) / self.span

    # EXPOSURE

    def electrons(self, radiance, time_us):
        return np.minimum(np.asarray(radiance, dtype=np.float64) * time_us, self.full_well)

    def expected_code(self, radiance, time_us):
        signal = self.gain * self.electrons(radiance, time_us)
        return np.clip(self.black + self.compress(signal), CODE_MIN, CODE_MAX)

    def expose(self, radiance, time_us, rng):
        mean = np.asarray(radiance, dtype=np.float64) * time_us
        charge = np.minimum(rng.poisson(mean).astype(np.float64), self.full_well)
        output = self.compress(self.gain * charge)
        output += rng.normal(0.0, self.read_codes, size=output.shape)
        codes = np.floor(self.black + output + 0.5)
        return np.clip(codes, CODE_MIN, CODE_MAX).astype(np.uint16)

    def noise_free(self, radiance, time_us):
        return np.floor(self.expected_code(radiance, time_us) + 0.5).astype(np.uint16)

    def unsaturated(self, radiance, time_us):
        return np.asarray(radiance, dtype=np.float64) * time_us < self.full_well

    def relative_noise(self, radiance, time_us):
        # Shot and read noise of the linearized signal. The read noise is added after the
        # knee, so it is referred back through the slope of the response.
        charge = np.maximum(self.electrons(radiance, time_us), 1e-12)
        slope = self.slope(self.gain * charge)
        variance = charge + (self.read_noise / slope) ** 2
        return np.sqrt(variance) / charge

    # HUB SETTINGS

    def response_table(self):
        codes = np.arange(4096, dtype=np.float64)
        linear = self.expand(codes)
        table = np.floor(1024.0 * np.log2(np.maximum(linear, 1e-9)) + 0.5)
        table[0] = -1024
        return table.astype(np.int32)

    def log_gain(self):
        return int(math.floor(1024.0 * math.log2(self.gain) + 0.5))

    def log_read_var(self):
        return int(math.floor(1024.0 * math.log2(self.read_codes ** 2) + 0.5))

    def param_set(self, time_us, hat_low=16, hat_high=3900, table=0):
        return ParamSet(black=self.black, hat_low=hat_low, hat_high=hat_high,
                        log_gain=self.log_gain(), log_read_var=self.log_read_var(),
                        table=table, log_time=int(log2u(int(time_us))))

    def true_q(self, radiance):
        # Merged values are log2 of the linear signal in codes per microsecond at unit
        # analog gain, so the true value is log2(gain * radiance) in Q5.10.
        return 1024.0 * np.log2(self.gain * np.asarray(radiance, dtype=np.float64))
