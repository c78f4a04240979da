from statistics import NormalDist

GAUSSIAN_ENTRIES = 2048
GAUSSIAN_SIGMA = 600
GAUSSIAN_MIN = -2048
GAUSSIAN_MAX = 2047


class SplitMix64:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def below(self, bound):
        return self.next() % bound


def generated_table(seed=0x6F6C6465):
    # stratified normal quantiles in a fixed shuffle, with the two tails
    # pinned to the 12-bit extremes so that both occur in every test
    normal = NormalDist(0, GAUSSIAN_SIGMA)
    values = [round(normal.inv_cdf((i + 0.5) / GAUSSIAN_ENTRIES)) for i in range(GAUSSIAN_ENTRIES)]
    values = [min(GAUSSIAN_MAX, max(GAUSSIAN_MIN, v)) for v in values]
    values[0] = GAUSSIAN_MIN
    values[-1] = GAUSSIAN_MAX
    rng = SplitMix64(seed)
    for i in range(GAUSSIAN_ENTRIES - 1, 0, -1):
        j = rng.below(i + 1)
        values[i], values[j] = values[j], values[i]
    return values


GAUSSIAN_TABLE = tuple(generated_table())
