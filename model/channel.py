import dataclasses

import numpy

import mrd_model

# The equalizer is assumed to shape the channel to a partial-response target
# whose memory matches the trellis, (1 + D)^3 for 8 states and (1 + D)^2 for 4.
RESPONSES = {8: [1.0, 3.0, 3.0, 1.0], 4: [1.0, 2.0, 1.0]}

# Gain per unit of response, so that the largest level is 88 of 127
GAINS = {8: 11.0, 4: 22.0}

# HEAD AND NOISE
READ_GAINS = [1.00, 0.96, 1.03, 0.98]
MEDIA_SIGMA = 7.0
ELECTRONIC_SIGMA = 12.0


@dataclasses.dataclass
class Channel:
    states: int
    response: list
    gain: float
    read_gains: list
    media_sigma: float
    electronic_sigma: float

    @property
    def memory(self):
        return self.states.bit_length() - 1

    # NOISE COVARIANCE AND WHITENING
    def covariance(self):
        gains = numpy.array(self.read_gains)
        media = self.media_sigma ** 2 * numpy.outer(gains, gains)
        electronic = self.electronic_sigma ** 2 * numpy.eye(mrd_model.LANES)
        return media + electronic

    def whitening_matrix(self):
        cholesky = numpy.linalg.cholesky(self.covariance())
        inverse = numpy.linalg.inv(cholesky)
        return inverse / numpy.mean(numpy.diag(inverse))

    def coefficients(self):
        matrix = self.whitening_matrix()
        coef = [0] * len(mrd_model.PRODUCTS)
        for k, (i, j) in enumerate(mrd_model.PRODUCTS):
            coef[k] = int(numpy.clip(numpy.rint(128.0 * matrix[i, j]), -512, 511))
        return coef

    def whitened_noise_sigma(self, coef):
        matrix = numpy.zeros((mrd_model.LANES, mrd_model.LANES))
        for k, (i, j) in enumerate(mrd_model.PRODUCTS):
            matrix[i, j] = coef[k] / 128.0
        return numpy.sqrt(numpy.diag(matrix @ self.covariance() @ matrix.T))

    # NOISELESS SAMPLES AND TARGETS
    def level(self, pattern):
        value = 0.0
        for k, tap in enumerate(self.response):
            bit = (pattern >> k) & 1
            value += tap * (2 * bit - 1)
        return self.gain * value

    def targets(self, coef):
        target = []
        for pattern in range(2 * self.states):
            clean = [g * self.level(pattern) for g in self.read_gains]
            vector = []
            for i in range(mrd_model.LANES):
                value = sum(coef[mrd_model.coef_index(i, j)] / 128.0 * clean[j] for j in range(i + 1))
                vector.append(int(numpy.clip(numpy.rint(value), -256, 255)))
            target.append(vector)
        return target

    def settings(self, est_length):
        coef = self.coefficients()
        return mrd_model.Settings(self.states, coef, self.targets(coef), est_length)

    # WRITE AND READ
    def write_bits(self, rng, positions):
        # the sector is preceded by bits of the track that reach it through the response
        return rng.integers(0, 2, positions + self.memory)

    def read_samples(self, rng, written, reads=mrd_model.LANES):
        positions = len(written) - self.memory
        symbols = 2.0 * written - 1.0
        clean = numpy.zeros(positions)
        for k, tap in enumerate(self.response):
            clean += tap * symbols[self.memory - k:self.memory - k + positions]
        clean *= self.gain

        media = rng.normal(0.0, self.media_sigma, positions)
        samples = numpy.zeros((positions, mrd_model.LANES), dtype=int)
        for lane in range(reads):
            electronic = rng.normal(0.0, self.electronic_sigma, positions)
            analog = self.read_gains[lane] * (clean + media) + electronic
            samples[:, lane] = numpy.clip(numpy.rint(analog), -128, 127)
        return samples, clean

    def snr_db(self, reads):
        signal = self.gain ** 2 * sum(tap * tap for tap in self.response)
        combined = self.media_sigma ** 2 + self.electronic_sigma ** 2 / reads
        return 10.0 * numpy.log10(signal / combined)


def make_channel(states):
    return Channel(states, RESPONSES[states], GAINS[states], READ_GAINS, MEDIA_SIGMA, ELECTRONIC_SIGMA)
