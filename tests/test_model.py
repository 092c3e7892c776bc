import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import eg_model as model  # noqa: E402
import gen_cases  # noqa: E402


def fields(word):
    return {
        "sum22": word >> 22,
        "sum35": word >> 12 & 0x3FF,
        "eta": word >> 8 & 0xF,
        "phi": word >> 4 & 0xF,
        "isolated": word >> 3 & 1,
        "veto": word >> 2 & 1,
        "fine_grain": word >> 1 & 1,
        "saturated": word & 1,
    }


def positions(words):
    return [(fields(word)["eta"], fields(word)["phi"]) for word in words]


def cluster(peak_phi, eta=6, values=(0, 30, 50, 60, 70), step=1):
    """Two rows of the border case, laid from peak_phi - 4 * step onwards."""
    rows = model.empty_event()
    for index, value in enumerate(values):
        phi = peak_phi + step * (index - 4)
        for row in (eta, eta + 1):
            model.place(rows, row, phi, value)
    return rows


def random_event(generator, density=0.15, ceiling=120):
    return [[generator.randrange(1 << 12) & (0xC00 | ceiling) if generator.random() < density else 0
             for _ in range(model.LINKS)] for _ in range(model.ROWS)]


# border exchange

@pytest.mark.parametrize("border", [4, 8, 12])
def test_cluster_peaking_east_of_border(border):
    # towers 0, 30, 50, 60, 70 at card phi border-2 to border+2
    rows = cluster(border + 2)
    stream = model.event_stream(rows, 16, 32)
    assert positions(stream) == [(6, border + 1)]
    assert fields(stream[0])["sum22"] == 260


@pytest.mark.parametrize("border", [4, 8, 12])
def test_cluster_peaking_west_of_border(border):
    # mirror image: the peak sits one column west of the border
    rows = model.empty_event()
    for index, value in enumerate((0, 30, 50, 60, 70)):
        for row in (6, 7):
            model.place(rows, row, border + 2 - index, value)
    stream = model.event_stream(rows, 16, 32)
    assert positions(stream) == [(6, border - 2)]
    assert fields(stream[0])["sum22"] == 260


def test_first_case_without_exchange_gives_two_candidates():
    rows = cluster(6)
    card = model.Card(rows, 16, 32)
    assert positions(card.survivors(0)) == []
    assert model.xchg_fields(card.tiles[1].west_out()[6])[0:2] == (1, 0)
    assert card.tiles[0].local_max(6, 3)
    assert card.tiles[1].local_max(6, 5)


@pytest.mark.parametrize("border", [4, 8, 12])
def test_equal_windows_across_border_go_to_lower_phi(border):
    rows = model.empty_event()
    for row in (3, 4):
        model.place(rows, row, border - 1, 40)
        model.place(rows, row, border, 90)
        model.place(rows, row, border + 1, 40)
    stream = model.event_stream(rows, 16, 32)
    assert positions(stream) == [(3, border - 1)]
    assert fields(stream[0])["sum22"] == 260


def test_facing_seed_that_lost_in_own_tile_still_drops_under_frozen_rule():
    rows = model.empty_event()
    for row in (5, 6):
        model.place(rows, row, 3, 20)
        model.place(rows, row, 4, 40)
        model.place(rows, row, 5, 70)
        model.place(rows, row, 6, 80)
    card = model.Card(rows, 16, 32)
    assert not card.tiles[1].local_max(5, 4)
    assert positions(card.stream()) == [(5, 5)]


# card edges

def test_west_card_edge_suppresses_phi_0():
    rows = model.empty_event()
    model.place(rows, 9, -1, 100)
    model.place(rows, 9, 0, 60)
    model.place(rows, 9, 1, 40)
    card = model.Card(rows, 16, 32)
    assert card.tiles[0].local_max(8, 0)
    assert card.stream() == []


def test_west_card_edge_tie_drops_phi_0():
    rows = model.empty_event()
    model.place(rows, 9, -1, 30)
    model.place(rows, 9, 0, 50)
    model.place(rows, 9, 1, 30)
    assert model.event_stream(rows, 16, 32) == []


def test_east_card_edge_suppresses_phi_15():
    rows = model.empty_event()
    model.place(rows, 9, 14, 5)
    model.place(rows, 9, 15, 60)
    model.place(rows, 9, 16, 10)
    model.place(rows, 9, 17, 100)
    card = model.Card(rows, 16, 32)
    assert card.tiles[3].local_max(8, 15)
    assert card.stream() == []


def test_east_card_edge_tie_keeps_phi_15():
    rows = model.empty_event()
    model.place(rows, 9, 15, 60)
    model.place(rows, 9, 16, 40)
    model.place(rows, 9, 17, 60)
    assert positions(model.event_stream(rows, 16, 32)) == [(8, 15)]


def test_halo_columns_alone_give_no_candidate():
    rows = model.empty_event()
    model.place(rows, 4, -2, 200)
    model.place(rows, 11, 17, 200)
    assert model.event_stream(rows, 16, 32) == []


# saturation

def test_isolation_uses_full_width_sums():
    rows = model.empty_event()
    for row in (7, 8):
        model.place(rows, row, 9, 225)
        model.place(rows, row, 10, 225)
    for phi in range(7, 13):
        model.place(rows, 6, phi, 100)
    card = model.Card(rows, 16, 64)
    word = card.stream()[0]
    assert (fields(word)["eta"], fields(word)["phi"]) == (7, 9)
    assert model.Event(rows).sum22(7, 9) == 900
    assert model.Event(rows).sum35(7, 9) == 1400
    assert fields(word) | {"isolated": 0} == fields(word)
    assert fields(word)["sum35"] == 1023
    assert fields(word)["saturated"] == 1


def test_neighbours_differing_above_saturation_inside_tile():
    rows = model.empty_event()
    model.place(rows, 6, 4, 500)
    model.place(rows, 6, 5, 530)
    model.place(rows, 6, 6, 560)
    stream = model.event_stream(rows, 16, 32)
    assert positions(stream) == [(5, 5)]
    assert fields(stream[0])["sum22"] == 1023
    assert fields(stream[0])["saturated"] == 1


def test_neighbours_differing_above_saturation_across_border():
    rows = model.empty_event()
    model.place(rows, 6, 3, 520)
    model.place(rows, 6, 4, 510)
    model.place(rows, 6, 5, 530)
    stream = model.event_stream(rows, 16, 32)
    assert positions(stream) == [(5, 4)]


def test_threshold_compares_full_width():
    rows = model.empty_event()
    model.place(rows, 3, 8, 1023)
    model.place(rows, 3, 9, 1023)
    assert positions(model.event_stream(rows, 2046, 32)) == [(2, 8)]
    assert model.event_stream(rows, 2047, 32) == []


# list depth

def ladder():
    rows = model.empty_event()
    value = 20
    for row in range(1, 16, 2):
        for phi in (5, 7):
            model.place(rows, row, phi, value)
            value += 10
    return rows


@pytest.mark.parametrize("depth", [4, 6, 8])
def test_tile_list_keeps_list_depth_highest(depth):
    rows = ladder()
    model.place(rows, 3, 12, 21)
    card = model.Card(rows, 16, 32, depth=depth)
    assert len(card.survivors(1)) == 16
    assert card.tile_list(1) == model.sort_words(card.survivors(1))[:depth]
    stream = card.stream()
    assert len(stream) == depth + 1
    assert stream[-1] == card.tile_list(2)[0]


@pytest.mark.parametrize("tile", range(4))
def test_equal_candidates_are_ordered_by_position(tile):
    rows = gen_cases.list_order_events()[2 * tile]
    survivors = model.Card(rows, 16, 32).survivors(tile)
    assert len(survivors) == 10
    assert len({word >> 12 for word in survivors}) == 1
    ordered = positions(model.sort_words(survivors))
    assert ordered == sorted(ordered)
    assert ordered[0][0] < 8 <= ordered[-1][0]


@pytest.mark.parametrize("tile", range(4))
def test_falling_candidates_fill_every_list_depth(tile):
    rows = gen_cases.list_order_events()[2 * tile + 1]
    survivors = model.Card(rows, 16, 32).survivors(tile)
    ordered = positions(model.sort_words(survivors))
    assert ordered == [(eta, 4 * tile + phi) for eta in (0, 3, 6, 9, 12) for phi in (2, 0)]


# candidate word

def test_word_fields():
    rows = model.empty_event()
    model.place(rows, 2, 10, 40, veto=0, fine_grain=1)
    model.place(rows, 3, 11, 30, veto=1)
    model.place(rows, 1, 12, 5)
    word = model.event_stream(rows, 16, 255)[0]
    assert fields(word) == {"sum22": 70, "sum35": 75, "eta": 2, "phi": 10, "isolated": 1,
                            "veto": 1, "fine_grain": 1, "saturated": 0}


def test_isolation_boundary():
    rows = model.empty_event()
    model.place(rows, 5, 5, 128)
    model.place(rows, 4, 3, 1)
    # ring of 1 against a 2x2 of 128: 256 <= fraction * 128 exactly at fraction 2
    assert fields(model.event_stream(rows, 16, 2)[0])["isolated"] == 1
    assert fields(model.event_stream(rows, 16, 1)[0])["isolated"] == 0


def test_zero_sum_never_passes():
    assert model.event_stream(model.empty_event(), 0, 0) == []


def test_masked_link_is_zeroed():
    rows = model.empty_event()
    model.place(rows, 5, 5, 100)
    assert model.event_stream(rows, 16, 32, mask=1 << 7) == []
    assert len(model.event_stream(rows, 16, 32, mask=1 << 8)) == 1


# ownership rule change

def test_eco_rule_keeps_cluster_that_a_plain_3x5_rule_would_lose():
    rows = model.empty_event()
    for row in (5, 6):
        model.place(rows, row, 2, 10)
        model.place(rows, row, 3, 40)
        model.place(rows, row, 4, 30)
        model.place(rows, row, 5, 35)
        model.place(rows, row, 6, 90)
    for row in (4, 7):
        model.place(rows, row, 5, 30)
    card = model.Card(rows, 16, 32, rule="eco")
    # facing (5,4) has the larger 3x5 sum but lost to (5,5) in its own tile
    assert not card.tiles[1].local_max(5, 4)
    assert model.Event(rows).sum35(5, 4) > model.Event(rows).sum35(5, 3)
    assert (5, 3) in positions(card.stream())


def test_eco_rule_prefers_larger_3x5():
    rows = model.empty_event()
    for row in (5, 6):
        model.place(rows, row, 3, 50)
        model.place(rows, row, 4, 45)
        model.place(rows, row, 5, 40)
    for row in (4, 7):
        for phi in (5, 6):
            model.place(rows, row, phi, 30)
    frozen = positions(model.event_stream(rows, 16, 32, rule="frozen"))
    eco = positions(model.event_stream(rows, 16, 32, rule="eco"))
    assert (5, 3) in frozen and (5, 4) not in frozen
    assert (5, 4) in eco and (5, 3) not in eco


def kept(rows, rule, threshold=50):
    card = model.Card(rows, threshold, 64, rule=rule)
    return sorted(positions([word for tile in range(4) for word in card.survivors(tile)]))


@pytest.mark.parametrize("border", (4, 8, 12))
def test_larger_3x5_behind_smaller_2x2(border):
    rows = gen_cases.higher_sum35_events()[border // 4 - 1]
    event = model.Event(rows)
    for west, east in (((3, border - 1), (3, border)), ((10, border), (10, border - 1))):
        assert event.sum22(*west) > event.sum22(*east)
        assert event.sum35(*west) < event.sum35(*east)
    assert kept(rows, "frozen") == [(3, border - 1), (10, border)]
    assert kept(rows, "eco") == [(3, border), (10, border - 1)]


@pytest.mark.parametrize("border", (4, 8, 12))
def test_equal_3x5_goes_to_lower_eta_then_lower_phi(border):
    rows = gen_cases.equal_sum35_events()[border // 4 - 1]
    event = model.Event(rows)
    for first, second in (((1, border - 1), (1, border)), ((6, border - 1), (7, border)),
                          ((11, border), (12, border - 1))):
        assert event.sum35(*first) == event.sum35(*second)
        assert event.sum22(*first) < event.sum22(*second)
    assert kept(rows, "frozen") == [(1, border), (7, border), (12, border - 1)]
    assert kept(rows, "eco") == [(1, border - 1), (6, border - 1), (11, border)]


def test_review_case_keeps_one_seed_per_border(monkeypatch):
    rows = gen_cases.review_event()
    assert kept(rows, "eco") == [(4, 3), (9, 7), (12, 11)]

    # every facing seed counted as a local maximum: the 3x5 rule then drops all of them
    def flagged(word):
        present = word >> 27 & 1
        return present, present, word >> 12 & 0x3FFF, word & 0xFFF
    monkeypatch.setattr(model, "xchg_fields", flagged)
    assert kept(rows, "eco") == []


def test_large_3x5_sums_keep_their_top_bit():
    rows = gen_cases.large_sum35_event()
    event = model.Event(rows)
    assert event.sum35(2, 8) - event.sum35(2, 7) == event.sum35(10, 7) - event.sum35(10, 8) == 200
    assert min(event.sum35(eta, phi) for eta in (2, 10) for phi in (7, 8)) > 8191
    assert kept(rows, "eco") == [(2, 8), (10, 7)]


def test_card_edge_sum35_covers_received_columns():
    first, second, boundary = gen_cases.card_edge_sum35_events()
    event = model.Event(first)
    # the card-edge seeds leave out columns -3 and 18
    assert event.sum35(6, -1) == event.sum35(6, 0) == 280
    assert event.sum35(6, 16) == event.sum35(6, 15) == 280
    assert event.sum35(11, -1) == event.sum35(11, 0)
    assert event.sum22(11, -2) > event.sum22(11, -1)
    assert kept(first, "frozen") == [(6, 0)]
    assert kept(first, "eco") == [(1, 0), (1, 15), (6, 15), (11, 15)]
    event = model.Event(second)
    assert event.sum35(2, -1) == event.sum35(3, 0) and event.sum35(2, 15) == event.sum35(3, 16)
    assert event.sum35(10, 0) == event.sum35(11, -1) and event.sum35(10, 16) == event.sum35(11, 15)
    assert kept(second, "frozen") == [(3, 0), (11, 15)]
    assert kept(second, "eco") == [(2, 15), (10, 0)]
    assert kept(boundary, "eco") == [(11, 0), (11, 15)]
    assert kept(boundary, "frozen") == [(6, 0), (11, 15)]


def test_isolation_limit_event():
    rows = gen_cases.isolation_limit_event()
    words = model.event_stream(rows, 50, 255, rule="eco")
    assert sorted(positions(words)) == [(3, 2), (3, 10), (9, 6), (9, 14)]
    assert all(fields(word)["isolated"] for word in words)
    assert not model.isolated(100, 200, 255) and model.isolated(101, 201, 255)


def test_ownership_cases_tell_the_rules_apart():
    case = gen_cases.ownership_case()
    assert case.streams(6, "frozen") != case.streams(6, "eco")
    events, configs = gen_cases.ownership_tile_cases()
    for tile in range(4):
        lists = {rule: [model.tile_view(rows, tile, *config, rule=rule)["list"] for rows, config in zip(events, configs)]
                 for rule in model.RULES}
        assert lists["frozen"] != lists["eco"]


def neighbour_cards(towers, rule, threshold=20):
    """Candidates of two neighbouring cards, the second one 16 columns east, in the first card's phi."""
    west = model.empty_event()
    east = model.empty_event()
    for eta, phi, et in towers:
        if -2 <= phi <= 17:
            model.place(west, eta, phi, et)
        if -2 <= phi - 16 <= 17:
            model.place(east, eta, phi - 16, et)
    found = positions(model.event_stream(west, threshold, 32, rule=rule))
    found += [(eta, phi + 16) for eta, phi in positions(model.event_stream(east, threshold, 32, rule=rule))]
    return sorted(found)


def test_card_boundary_cluster_under_each_rule():
    # (6,15) and (6,16) have 2x2 sums of 50 and 110 and equal four-column 3x5 sums. The east
    # card takes its card-edge seed (6,15) for a local maximum, though (5,15) beats it.
    lost = [(6, 16, 50), (7, 17, 60)]
    assert neighbour_cards(lost, "frozen") == [(6, 16)]
    assert neighbour_cards(lost, "eco") == []

    # column 18 is not received by the west card, so each card sees the larger 3x5 sum
    doubled = [(7, 16, 20), (6, 18, 10)]
    assert neighbour_cards(doubled, "frozen") == [(6, 15)]
    assert neighbour_cards(doubled, "eco") == [(6, 15), (6, 16)]


@pytest.mark.parametrize("seed", range(20))
def test_eco_rule_against_facing_maxima(seed):
    generator = random.Random(300 + seed)
    rows = random_event(generator, density=0.3, ceiling=0xFF)
    threshold = generator.randrange(1, 100)
    card = model.Card(rows, threshold, 32, rule="eco")
    event = model.Event(rows)

    def order(eta, phi):
        return (event.sum35(eta, phi), -eta, -phi)

    expected = set()
    for eta in range(16):
        for phi in range(1, 15):
            tile = card.tiles[phi // 4]
            if not tile.local_max(eta, phi):
                continue
            lost = False
            for facing_phi in (phi - 1, phi + 1):
                if facing_phi // 4 == phi // 4:
                    continue
                facing = card.tiles[facing_phi // 4]
                for facing_eta in (eta - 1, eta, eta + 1):
                    if 0 <= facing_eta < 16 and facing.local_max(facing_eta, facing_phi):
                        lost = lost or order(facing_eta, facing_phi) > order(eta, phi)
            if not lost:
                expected.add((eta, phi))
    survivors = {(eta, phi) for eta, phi in positions([word for tile in range(4) for word in card.survivors(tile)])
                 if 1 <= phi <= 14}
    assert survivors == expected


def test_unknown_rule_is_refused():
    with pytest.raises(ValueError):
        model.Card(model.empty_event(), 16, 32, rule="other")


# properties

@pytest.mark.parametrize("seed", range(40))
@pytest.mark.parametrize("rule", model.RULES)
def test_stream_properties(seed, rule):
    generator = random.Random(seed)
    rows = random_event(generator, density=generator.choice([0.05, 0.2, 0.6]),
                        ceiling=generator.choice([0x3F, 0xFF, 0x3FF]))
    depth = generator.choice([4, 6, 8])
    card = model.Card(rows, generator.randrange(0, 200), generator.randrange(256), depth=depth, rule=rule)
    stream = card.stream()
    assert len(stream) <= model.OUTPUT_WORDS
    assert len(set(stream)) == len(stream)
    assert len({(word >> 4) & 0xFF for word in stream}) == len(stream)
    keys = [model.order_key(word) for word in stream]
    assert keys == sorted(keys, reverse=True)
    pooled = model.sort_words([word for tile in range(4) for word in card.tile_list(tile)])
    assert stream == pooled[:model.OUTPUT_WORDS]
    for tile in range(4):
        assert len(card.tile_list(tile)) <= depth
        assert all(4 * tile <= fields(word)["phi"] < 4 * tile + 4 for word in card.tile_list(tile))


@pytest.mark.parametrize("seed", range(20))
def test_frozen_rule_is_a_full_neighbour_test(seed):
    generator = random.Random(100 + seed)
    rows = random_event(generator, density=0.3, ceiling=0x3FF)
    threshold = generator.randrange(1, 100)
    card = model.Card(rows, threshold, 32)
    event = model.Event(rows)
    expected = []
    for eta in range(16):
        for phi in range(16):
            own = event.sum22(eta, phi)
            if not model.passes(own, threshold):
                continue
            lost = False
            for de in (-1, 0, 1):
                for dp in (-1, 0, 1):
                    if (de or dp) and 0 <= eta + de < 16:
                        other = event.sum22(eta + de, phi + dp)
                        same_tile = (phi + dp) // 4 == phi // 4 and 0 <= phi + dp < 16
                        if same_tile:
                            lost = lost or model.beats((other, eta + de, phi + dp), (own, eta, phi))
                        elif model.passes(other, threshold):
                            lost = lost or other > own or (other == own and dp < 0)
            if not lost:
                expected.append(model.pack(event, eta, phi, 32))
    survivors = [word for tile in range(4) for word in card.survivors(tile)]
    assert model.sort_words(survivors) == model.sort_words(expected)
