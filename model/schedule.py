from collections import defaultdict

from tcc_model import PARTITIONS, output_index, pack_term, spectrum_bank, unpack_term, word_of_index

FETCH_LATENCY = 4
LANE_LATENCY = 6
RESULT_LATENCY = 4
TOP_LATENCY = 6


def word_cost(requests):
    """Extra cycles for one term word: different words in one bank are read one a cycle."""
    banks = defaultdict(set)
    for k in requests:
        m = word_of_index(k)
        banks[spectrum_bank(m)].add(m)
    return max(len(words) for words in banks.values()) - 1


def group_terms(terms):
    groups = defaultdict(list)
    for term in terms:
        groups[int(output_index(term[0], term[1]))].append(term)
    return groups


def mirror_index(f):
    return 32 * ((-(f >> 5)) & 31) + ((-(f & 31)) & 31)


def diagonal_pairs(terms):
    """Pairs terms of a self-mirrored group two by two so that each word's requests meet no conflict
    where possible."""
    pending = sorted(terms)
    pairs = []
    while len(pending) > 1:
        first = pending.pop(0)
        choice = min(range(len(pending)),
                     key=lambda i: (word_cost((first[0], first[1], pending[i][0], pending[i][1])), i))
        pairs.append((first, pending.pop(choice)))
    if pending:
        raise ValueError("odd number of terms in a self-mirrored group")
    return pairs


def paired_units(terms):
    """Units of word pairs: each group f beside its mirror -f term by term (a, b) beside (b, a)."""
    groups = group_terms(terms)
    units = []
    for f in sorted(groups):
        partner = mirror_index(f)
        if f == partner:
            units.append((f, f, diagonal_pairs(groups[f])))
        elif f < partner:
            mirrored = {(t[0], t[1]): t for t in groups[partner]}
            words = []
            for term in sorted(groups[f]):
                words.append((term, mirrored.pop((term[1], term[0]))))
            if mirrored:
                raise ValueError("term list is not Hermitian")
            units.append((f, partner, words))
    return units


def unit_stalls(words):
    return sum(word_cost((t0[0], t0[1], t1[0], t1[1])) for t0, t1 in words)


def assign_units(units, words_per_lane):
    """Units with most stalls first, each into the partition with the fewest stalls that has room. A
    unit that fits nowhere is split over the partitions with most room."""
    room = [words_per_lane] * PARTITIONS
    stalls = [0] * PARTITIONS
    pieces = [[] for _ in range(PARTITIONS)]
    order = sorted(units, key=lambda unit: (-unit_stalls(unit[2]), -len(unit[2]), unit[0]))
    for f0, f1, words in order:
        remaining = list(words)
        while remaining:
            fits = [p for p in range(PARTITIONS) if room[p] >= len(remaining)]
            if fits:
                p = min(fits, key=lambda p: (stalls[p], -room[p], p))
            else:
                p = max(range(PARTITIONS), key=lambda p: (room[p], -p))
            if room[p] == 0:
                raise ValueError("term list larger than the partitions")
            piece = remaining[:room[p]]
            remaining = remaining[room[p]:]
            pieces[p].append((f0, f1, piece))
            room[p] -= len(piece)
            stalls[p] += unit_stalls(piece)
    if any(room):
        raise ValueError("term list smaller than the partitions")
    return pieces


def lane_lists(pieces):
    """Lays a partition's pieces end to end; each piece is one group in each lane."""
    lanes = [[], []]
    for f0, f1, words in pieces:
        for n, (t0, t1) in enumerate(words):
            last = 1 if n == len(words) - 1 else 0
            lanes[0].append(pack_term(*t0, last))
            lanes[1].append(pack_term(*t1, last))
    return lanes


def build_term_lists(terms, words_per_lane):
    """Assigns the groups to partitions and lanes and orders each lane; returns packed lists [p][lane]."""
    units = paired_units(terms)
    return [lane_lists(pieces) for pieces in assign_units(units, words_per_lane)]


def conflict_statistics(partitions, words):
    rows = []
    for p in range(PARTITIONS):
        stalls = 0
        unpaired = 0
        for w in range(words):
            first = unpack_term(partitions[p][0][w])
            second = unpack_term(partitions[p][1][w])
            stalls += word_cost((first[0], first[1], second[0], second[1]))
            unpaired += word_cost((first[0], first[1])) + word_cost((second[0], second[1]))
        fill = FETCH_LATENCY + LANE_LATENCY + RESULT_LATENCY + TOP_LATENCY
        rows.append({"partition": p, "words": words, "stalls": stalls, "self_conflicts": unpaired,
                     "cycles": words + stalls + fill})
    return rows
