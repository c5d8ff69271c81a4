# Engine stimulus and expected words

from collections import Counter

from coinc_model import engine
from coinc_model.formats import Single
from spec_rules import pair_word

ENERGY = 0x800


def make_single(sector, time, fine, crystal=0, energy=ENERGY, doi=0):
    return Single(sector, time, fine, crystal, energy, doi)


def run(singles, **settings):
    config = engine.Config(**settings)
    config.validate()
    return engine.process(list(singles), config)


def all_words(result):
    words = Counter()
    for counter in result.pairs.values():
        words.update(counter)
    return words


def expected_word(seed, partner, seed_bin, dt, delayed=False, multiple=False):
    return pair_word(seed.sector, partner.sector, seed.crystal, partner.crystal, seed.doi, partner.doi,
                     dt, delayed, multiple, seed_bin // 20)


def partner_at(sector, fine_time, crystal=0, energy=ENERGY, doi=0):
    """Return a single of sector at an absolute time in fine steps."""
    return make_single(sector, fine_time >> 7, fine_time & 127, crystal, energy, doi)
