"""Bit-exact reference model of the eg_finder cluster finder.

Written from the eg_finder specification, sections Card geometry and Cluster
algorithm. An event is 16 rows of 20 link words of 12 bits, link column c
carrying card phi c-2.
"""

ROWS = 16
LINKS = 20
TILES = 4
OUTPUT_WORDS = 12
RULES = ("frozen", "eco")


class Event:
    """Tower data of one event after the link mask, indexed by eta and card phi."""

    def __init__(self, rows, mask=0):
        if len(rows) != ROWS or any(len(row) != LINKS for row in rows):
            raise ValueError("an event is 16 rows of 20 link words")
        self.words = [[0 if mask >> link & 1 else word & 0xFFF for link, word in enumerate(row)] for row in rows]

    def word(self, eta, phi):
        link = phi + 2
        if 0 <= eta < ROWS and 0 <= link < LINKS:
            return self.words[eta][link]
        return 0

    def et(self, eta, phi):
        return self.word(eta, phi) & 0x3FF

    def sum22(self, eta, phi):
        return sum(self.et(eta + de, phi + dp) for de in (0, 1) for dp in (0, 1))

    def sum35(self, eta, phi):
        return sum(self.et(eta + de, phi + dp) for de in (-1, 0, 1) for dp in range(-2, 3))

    def veto(self, eta, phi):
        return int(any(self.word(eta + de, phi + dp) >> 10 & 1 for de in (0, 1) for dp in (0, 1)))

    def fine_grain(self, eta, phi):
        return self.word(eta, phi) >> 11 & 1


def passes(sum22, threshold):
    return sum22 != 0 and sum22 >= threshold


def beats(first, second):
    """Local-maximum order on (sum22, eta, phi)."""
    if first[0] != second[0]:
        return first[0] > second[0]
    if first[1] != second[1]:
        return first[1] < second[1]
    return first[2] < second[2]


def isolated(sum22, sum35, fraction):
    return (sum35 - sum22) * 256 <= fraction * sum22


def pack(event, eta, phi, fraction):
    sum22 = event.sum22(eta, phi)
    sum35 = event.sum35(eta, phi)
    word = min(sum22, 1023) << 22
    word |= min(sum35, 1023) << 12
    word |= eta << 8
    word |= phi << 4
    word |= int(isolated(sum22, sum35, fraction)) << 3
    word |= event.veto(eta, phi) << 2
    word |= event.fine_grain(eta, phi) << 1
    word |= int(sum22 > 1023 or sum35 > 1023)
    return word


def order_key(word):
    return (word >> 12) << 8 | (~word >> 4 & 0xFF)


def sort_words(words):
    return sorted(words, key=order_key, reverse=True)


def xchg_word(present, local_max, sum35, sum22):
    if not present:
        return 0
    return 1 << 27 | int(local_max) << 26 | sum35 << 12 | sum22


def xchg_fields(word):
    return word >> 27 & 1, word >> 26 & 1, word >> 12 & 0x3FFF, word & 0xFFF


class Tile:
    """One tile's view of an event: sums, local maxima and its exchange words."""

    def __init__(self, event, tile, threshold):
        self.event = event
        self.tile = tile
        self.threshold = threshold
        self.columns = range(4 * tile, 4 * tile + 4)

    def seed(self, eta, phi):
        return (self.event.sum22(eta, phi), eta, phi)

    def passing(self, eta, phi):
        return passes(self.event.sum22(eta, phi), self.threshold)

    def local_max(self, eta, phi):
        if not self.passing(eta, phi):
            return False
        own = self.seed(eta, phi)
        for de in (-1, 0, 1):
            for dp in (-1, 0, 1):
                if (de or dp) and 0 <= eta + de < ROWS and phi + dp in self.columns:
                    if beats(self.seed(eta + de, phi + dp), own):
                        return False
        return True

    def edge_word(self, eta, phi):
        return xchg_word(self.passing(eta, phi), self.local_max(eta, phi), self.event.sum35(eta, phi), self.event.sum22(eta, phi))

    def west_out(self):
        return [self.edge_word(eta, 4 * self.tile) for eta in range(ROWS)]

    def east_out(self):
        return [self.edge_word(eta, 4 * self.tile + 3) for eta in range(ROWS)]

    def card_edge(self, phi):
        # facing seeds formed inside the tile, always flagged as local maxima
        return [xchg_word(self.passing(eta, phi), True, self.event.sum35(eta, phi), self.event.sum22(eta, phi)) for eta in range(ROWS)]


def facing_wins(facing, own, facing_lower_phi, rule):
    present, local_max, facing35, facing22 = facing[1]
    facing_eta = facing[0]
    own_eta, own22, own35 = own
    if not present:
        return False
    if rule == "frozen":
        return facing22 > own22 or (facing22 == own22 and facing_lower_phi)
    if rule == "eco":
        if not local_max:
            return False
        if facing35 != own35:
            return facing35 > own35
        if facing_eta != own_eta:
            return facing_eta < own_eta
        return facing_lower_phi
    raise ValueError(f"unknown ownership rule {rule!r}")


class Card:
    """Whole-card evaluation under one configuration set."""

    def __init__(self, rows, threshold, fraction, mask=0, depth=6, rule="frozen"):
        if not 4 <= depth <= 8:
            raise ValueError("LIST_DEPTH is 4 to 8")
        if rule not in RULES:
            raise ValueError(f"unknown ownership rule {rule!r}")
        self.event = Event(rows, mask)
        self.threshold = threshold & 0xFFF
        self.fraction = fraction & 0xFF
        self.depth = depth
        self.rule = rule
        self.tiles = [Tile(self.event, tile, self.threshold) for tile in range(TILES)]

    def west_in(self, tile):
        """Exchange words that tile receives on its west side, zero at the card edge as the top ties them."""
        return self.tiles[tile - 1].east_out() if tile > 0 else [0] * ROWS

    def east_in(self, tile):
        return self.tiles[tile + 1].west_out() if tile < TILES - 1 else [0] * ROWS

    def facing_west(self, tile):
        return self.tiles[0].card_edge(-1) if tile == 0 else self.west_in(tile)

    def facing_east(self, tile):
        return self.tiles[3].card_edge(16) if tile == TILES - 1 else self.east_in(tile)

    def survivors(self, tile):
        unit = self.tiles[tile]
        west = self.facing_west(tile)
        east = self.facing_east(tile)
        kept = []
        for eta in range(ROWS):
            for phi in unit.columns:
                if not unit.local_max(eta, phi):
                    continue
                own = (eta, self.event.sum22(eta, phi), self.event.sum35(eta, phi))
                dropped = False
                for side, words, lower in (("west", west, True), ("east", east, False)):
                    if phi != (4 * tile if side == "west" else 4 * tile + 3):
                        continue
                    for facing_eta in (eta - 1, eta, eta + 1):
                        if 0 <= facing_eta < ROWS:
                            facing = (facing_eta, xchg_fields(words[facing_eta]))
                            dropped = dropped or facing_wins(facing, own, lower, self.rule)
                if not dropped:
                    kept.append(pack(self.event, eta, phi, self.fraction))
        return kept

    def tile_list(self, tile):
        return sort_words(self.survivors(tile))[: self.depth]

    def stream(self):
        words = [word for tile in range(TILES) for word in self.tile_list(tile)]
        return sort_words(words)[:OUTPUT_WORDS]

    def tile_view(self, tile):
        unit = self.tiles[tile]
        return {
            "list": self.tile_list(tile),
            "west_out": unit.west_out(),
            "east_out": unit.east_out(),
            "west_in": self.west_in(tile),
            "east_in": self.east_in(tile),
        }


def event_stream(rows, threshold, fraction, mask=0, depth=6, rule="frozen"):
    return Card(rows, threshold, fraction, mask, depth, rule).stream()


def tile_view(rows, tile, threshold, fraction, depth=6, rule="frozen"):
    return Card(rows, threshold, fraction, 0, depth, rule).tile_view(tile)


def empty_event():
    return [[0] * LINKS for _ in range(ROWS)]


def place(rows, eta, phi, et, veto=0, fine_grain=0):
    """Set the tower at (eta, card phi) of an event in place."""
    rows[eta][phi + 2] = (et & 0x3FF) | (veto & 1) << 10 | (fine_grain & 1) << 11
    return rows
