# ----------------------------------------------------------------------
# test_model.py
# Checks of the reference model on the review cases
# ----------------------------------------------------------------------

import json
import math
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import euanthe_model as model  # noqa: E402
import generate_maps  # noqa: E402

NS = 1000
US = 1000 * NS
LATENCY_LIMIT = 5


# ----------------------------------------------------------------------
# Common setup
# ----------------------------------------------------------------------
def two_converter_group(first_slots=4, release=40):
    """Converters 0 and 1 on ingress port 0 and egress port 0."""
    config = model.Config()
    config.set_in_rows(0, [[0] * first_slots + [1] * (model.SLOTS - first_slots)])
    config.set_out_rows(0, model.format_rows([0, 1], 4, order="sample"))
    config.in_enable[0] = True
    config.out_enable[0] = True
    config.release[0] = release
    for converter in (0, 1):
        config.conv_enable[converter] = True
    return config


def disabled_copy(config):
    copy = model.Config.from_registers(dict(config.registers()), config.converters)
    copy.in_enable = [False] * model.PORTS
    copy.out_enable = [False] * model.PORTS
    copy.conv_enable = [False] * 8
    return copy


def check_values(system):
    """Every sample out is the converter's own sample of that position."""
    config = system.config
    positions = {}
    for cycle, _, _, slots in system.output:
        for slot in slots:
            if slot is None:
                continue
            converter, position, value, epoch, read_cycle = slot
            positions.setdefault((converter, epoch), {})[position] = value
            assert model.READ_LATENCY + cycle - read_cycle <= LATENCY_LIMIT, (converter, position)
    for (converter, epoch), values in positions.items():
        start = system.starts[converter][epoch]
        port = config.conv_in[converter]
        length = config.in_length[port]
        per_frame = sum(row.count(converter) for row in config.in_map[port][:length])
        cycles = (max(values) // per_frame + 2) * length + 64
        inputs = [system.stream(start + k) for k in range(cycles)]
        expected = model.converter_samples(config, inputs)[converter]
        for position, value in values.items():
            assert expected[position] == value, (converter, epoch, position)
    return positions


def run_to_case_one(system, converter=0):
    """Run until the read pointer has wrapped to 0 with write pointer 6."""
    while system.time < 3 * US:
        system.step()
        read = model.from_gray(system.read_pointer[converter].value)
        write = model.from_gray(system.write_pointer[converter].value)
        if system.consumed[converter] >= model.SAMPLE_MODULUS and read == 0 and write == 6:
            return
    raise AssertionError("case 1 state never reached")


def valid_after(system, time_ps):
    cycle = int((time_ps - system.next_out) / model.OUT_PERIOD_PS + system.out_cycle)
    return sum(1 for out_cycle, _, _, slots in system.output if out_cycle > cycle
               for slot in slots if slot)


# ----------------------------------------------------------------------
# Egress map legality
# ----------------------------------------------------------------------
def two_full_rows():
    """Converter 0 fills two rows running and has 19 samples a frame."""
    rows = [[0] * 8, [0] * 8, [0] * 3 + [1] * 5]
    config = two_converter_group()
    config.set_in_rows(0, rows)
    config.set_out_rows(0, rows)
    return config


def egress_m4_s15():
    """Egress port 0 as M=4, S=15, whose first converter fills two rows."""
    config = generate_maps.egress_m4_s10()
    config.set_out_rows(0, model.format_rows([0, 4, 1, 5], 15))
    return config


def check_legality_cases(legality):
    for samples in (16, 32):
        config = generate_maps.egress_converter_major(samples)
        for port in range(model.PORTS):
            assert legality(config, port)[0], (samples, port)
    for config in (generate_maps.egress_m4_s10(), egress_m4_s15()):
        for port in (0, 1, 2):
            assert legality(config, port)[0], port
    assert legality(two_full_rows(), 0)[0]

    config = generate_maps.illegal_other_group()
    assert legality(config, 0) == (False, "converter 2 belongs to port 1")
    config = two_converter_group()
    config.conv_enable[1] = False
    assert legality(config, 0) == (False, "phase 0 names inactive converter 1")


def test_maps_naming_only_the_group_are_legal():
    check_legality_cases(model.egress_map_legal)


def two_rows_rule(config, port):
    """Stand-in for an offset rule that flags two full rows running."""
    rows = config.out_map[port][:config.out_length[port]]
    full = [row[0] is not None and row.count(row[0]) == model.SLOTS for row in rows]
    if any(full[phase] and full[phase - 1] for phase in range(len(rows))):
        return False, "two full rows"
    return model.egress_map_legal(config, port)


@pytest.mark.parametrize("legality", [two_rows_rule, lambda config, port: (True, "")],
                         ids=["two_rows", "none"])
def test_broken_legality_is_caught(legality):
    with pytest.raises(AssertionError):
        check_legality_cases(legality)


def test_m4_s10_reads_one_bank_twice_without_read_ahead():
    config = generate_maps.egress_m4_s10()
    config.release[0] = 2
    system = model.System(config, model.full_rate_stream(config), seed=5, reads="no_ahead")
    with pytest.raises(model.ModelError, match="read twice"):
        system.run_until(2 * US)


def test_two_full_rows_need_the_carry():
    config = two_full_rows()
    system = model.System(config, model.full_rate_stream(config, multiblock=2), seed=5)
    system.run_until(2 * US)
    positions = check_values(system)
    assert system.state[:2] == [model.RUN, model.RUN]
    assert len(positions[(0, 1)]) >= 1000

    system = model.System(config, model.full_rate_stream(config, multiblock=2), seed=5, reads="hold")
    with pytest.raises(model.ModelError, match="lane"):
        system.run_until(2 * US)


def cycle_needs(rows, converter, frames):
    """Sample indices of one converter per cycle, frames back to back from 0."""
    needs = []
    index = 0
    for _ in range(frames):
        for row in rows:
            here = row.count(converter)
            needs.append(list(range(index, index + here)))
            index += here
    return needs


def wanted_frames(needs, cycle):
    later = needs[cycle + 1] if cycle + 1 < len(needs) else []
    return {i // model.WORD_SAMPLES for i in needs[cycle] + later}


def plan_exists(needs):
    """Search every plan of at most one read per bank and cycle.

    A word is read in the cycle that uses it or in the one before. Each
    lane takes its bank's read of the same cycle, or, for lanes 1 to 3,
    the bank's read of the cycle before from the carry.
    """
    states = {(None, None)}
    for cycle, indices in enumerate(needs):
        wanted = wanted_frames(needs, cycle)
        choices = [[None] + sorted(f for f in wanted if f % 2 == bank) for bank in (0, 1)]
        reached = set()
        for carry in states:
            for reads in ((a, b) for a in choices[0] for b in choices[1]):
                if all(reads[(i // 4) % 2] == i // 4 or (i % 4 and carry[(i // 4) % 2] == i // 4)
                       for i in indices):
                    reached.add(reads)
        if not reached:
            return False
        states = reached
    return True


def hold_plan_exists(needs):
    """The same search for read-data registers that hold instead of carry.

    Each lane either loads its bank's read or keeps its value. States keep
    only lanes that a later cycle can still use.
    """
    lanes_of = range(2 * model.WORD_SAMPLES)
    states = {(None,) * len(lanes_of)}
    for cycle, indices in enumerate(needs):
        later = needs[cycle + 1] if cycle + 1 < len(needs) else []
        wanted = wanted_frames(needs, cycle)
        reached = set()
        for lanes in states:
            options = []
            for bank in (0, 1):
                choices = [(None, ())]
                for frame in sorted(f for f in wanted if f % 2 == bank):
                    for loads in range(1, 16):
                        choices.append((frame, tuple(lane for lane in range(4) if loads >> lane & 1)))
                options.append(choices)
            for first, second in ((a, b) for a in options[0] for b in options[1]):
                new = list(lanes)
                for bank, (frame, loads) in enumerate((first, second)):
                    for lane in loads:
                        new[4 * bank + lane] = frame
                if all(new[i % 8] == i // model.WORD_SAMPLES for i in indices):
                    keep = {i % 8 for i in later}
                    reached.add(tuple(new[lane] if lane in keep else None for lane in lanes_of))
        if not reached:
            return False
        states = reached
    return True


def test_legality_rule_matches_read_planning():
    # Random maps, some naming converter 2 outside the group
    rng = random.Random(7)
    disagreements = []
    for _ in range(300):
        config = two_converter_group()
        length = rng.randrange(1, 5)
        rows = [[rng.choice([None, 0, 0, 0, 1]) for _ in range(model.SLOTS)] for _ in range(length)]
        if rng.random() < 0.2:
            rows[rng.randrange(length)][rng.randrange(model.SLOTS)] = 2
        config.set_out_rows(0, rows)
        named = {c for row in rows for c in row if c is not None}
        expected = named <= {0, 1} and all(plan_exists(cycle_needs(rows, c, 4)) for c in (0, 1))
        legal = model.egress_map_legal(config, 0)[0]
        if legal != expected or (legal and schedule_problems(config)):
            disagreements.append(rows)
    assert not disagreements


def test_plan_search_fails_without_an_earlier_read_or_the_carry():
    first = [0, 1]
    three = list(range(2, 10))
    again = list(range(10, 18))
    assert not plan_exists([three, again])
    assert plan_exists([first, three, again])
    assert hold_plan_exists([first, three])
    assert not hold_plan_exists([first, three, again])


# ----------------------------------------------------------------------
# Read planning of every format
# ----------------------------------------------------------------------
def port_config(rows, converters):
    """Converters on ingress port 0 and egress port 0, with these egress rows."""
    config = model.Config()
    config.set_out_rows(0, rows)
    config.in_enable[0] = True
    config.out_enable[0] = True
    for converter in converters:
        config.conv_enable[converter] = True
    return config


def run_port(config, frames=16, reads="carry"):
    """Run egress port 0 of the model from FIFOs that never run dry.

    The first half of the frames wait one or two cycles at phase 0, as
    after the check cycle or for a late group, and the second half follow
    back to back. Eight frames each way meet every start residue of each
    converter, bank included. The run starts near the wrap of the read
    index, at a frame count that a group reaches after a flush.
    """
    counts = model.frame_samples(config, 0)
    group = config.group(0)
    first = max(0, model.SAMPLE_MODULUS // max(counts.values(), default=1) - frames // 2)
    start = {c: first * counts.get(c, 0) for c in group}
    system = model.System(config, stream=None, reads=reads)
    for converter in group:
        system.read_index[converter] = start[converter] % model.SAMPLE_MODULUS
    written = {c: start[c] // model.WORD_SAMPLES for c in group}
    flushing = [False] * config.converters
    full = [model.SAMPLE_MODULUS] * config.converters
    empty = [0] * config.converters

    started = 0
    waited = 0
    limit = frames * (config.out_length[0] + 2) + 2
    for cycle in range(limit):
        if started == frames and not system.running[0]:
            return system, start

        # Words of the next 64 frames
        for converter in group:
            end = (start[converter] + system.consumed[converter]) // model.WORD_SAMPLES + 64
            for frame in range(written[converter], end):
                samples = tuple(range(4 * frame, 4 * frame + 4))
                system.memory[converter][model.bank_address(frame)] = (
                    0, frame % model.FRAME_MODULUS, samples)
            written[converter] = max(written[converter], end)

        gap = 1 + started % 2 if started < frames // 2 else 0
        go = started < frames and waited >= gap
        issued = len(system.output)
        system.schedule(config, 0, cycle, flushing, full if go else empty)
        if len(system.output) > issued and system.output[-1][2]:
            started += 1
            waited = 0
        elif len(system.output) == issued:
            waited += 1
    raise model.ModelError(f"{started} of {frames} frames started in {limit} cycles")


def output_problems(output, start, counts, frames):
    """Samples out of order, lost, repeated or read too early."""
    problems = []
    values = {converter: [] for converter in start}
    for cycle, _, _, slots in output:
        for slot in slots:
            if slot is None:
                continue
            converter, _, value, _, read_cycle = slot
            values[converter].append(value)
            latency = model.READ_LATENCY + cycle - read_cycle
            if latency > LATENCY_LIMIT:
                problems.append(f"converter {converter} sample {value} read {latency} cycles "
                                "before its port register")
    for converter, got in values.items():
        expected = list(range(start[converter], start[converter] + frames * counts.get(converter, 0)))
        if got != expected:
            wrong = next((i for i, pair in enumerate(zip(got, expected)) if pair[0] != pair[1]),
                         min(len(got), len(expected)))
            problems.append(f"converter {converter} sends {got[wrong:wrong + 2]} "
                            f"where {expected[wrong:wrong + 2]} is due")
    return problems


def schedule_problems(config, reads="carry", frames=16):
    try:
        system, start = run_port(config, frames, reads)
    except model.ModelError as error:
        return [str(error)]
    return output_problems(system.output, start, model.frame_samples(config, 0), frames)


def format_sizes(converters):
    """S of every format whose map fits the 32 phases."""
    return [samples for samples in range(1, 8 * model.PHASES + 1)
            if math.lcm(converters * samples, model.SLOTS) // model.SLOTS <= model.PHASES]


def format_failures(converters, order, sizes, reads="carry", legality=model.egress_map_legal):
    failures = []
    for samples in sizes:
        rows = model.format_rows(list(range(converters)), samples, order)
        config = port_config(rows, range(converters))
        problems = schedule_problems(config, reads)
        legal = legality(config, 0)[0]
        if not legal or legal != (not problems):
            failures.append((samples, legal, problems[:3]))
    return failures


def test_format_sizes():
    assert [len(format_sizes(m)) for m in (1, 2, 4, 8)] == [80, 64, 48, 32]
    assert format_sizes(8) == list(range(1, 33))
    assert max(format_sizes(1)) == 256


@pytest.mark.parametrize("order", ["converter", "sample"])
@pytest.mark.parametrize("converters", [1, 2, 4, 8])
def test_every_format_is_legal_and_read_in_order(converters, order):
    assert not format_failures(converters, order, format_sizes(converters))


def test_one_converter_filling_every_slot():
    for length in (1, 7, model.PHASES):
        config = port_config([[0] * model.SLOTS] * length, [0])
        assert model.egress_map_legal(config, 0)[0]
        assert not schedule_problems(config), length


def test_map_wrapping_from_phase_31_to_0():
    # Converter 0 fills phases 31 and 0 and has 17 samples a frame
    rows = [[1] * model.SLOTS for _ in range(model.PHASES)]
    rows[0] = [0] * model.SLOTS
    rows[31] = [0] * model.SLOTS
    rows[15][0] = 0
    config = port_config(rows, [0, 1])
    counts = model.frame_samples(config, 0)
    assert counts[0] == 17

    # Phase 31 of frame 0 and phase 0 of frame 1 both span three frames
    last = (counts[0] - model.SLOTS) % 4
    next_first = counts[0] % 4
    assert last + model.SLOTS > 8 and next_first + model.SLOTS > 8
    assert model.egress_map_legal(config, 0)[0]
    assert not schedule_problems(config)


@pytest.mark.parametrize("reads, samples, message", [
    ("hold", 15, "lane"),
    ("no_ahead", 10, "read twice"),
    ("no_extra", 10, "cycles before its port register"),
])
def test_format_check_fails_on_faulty_read_planning(reads, samples, message):
    failures = format_failures(4, "converter", [samples], reads=reads)
    assert failures and failures[0][1]
    assert message in failures[0][2][0]


def test_format_check_fails_on_a_rule_that_flags_m4_s15():
    failures = format_failures(4, "converter", [15], legality=two_rows_rule)
    assert failures == [(15, False, [])]


def test_output_check_fails_on_a_lost_repeated_or_early_sample():
    start = {0: 100}
    counts = {0: 2}
    good = [(10, 0, True, [(0, 0, 100, 0, 9), (0, 1, 101, 0, 10)])]
    assert not output_problems(good, start, counts, 1)
    for slots, message in (([(0, 0, 100, 0, 9), (0, 1, 100, 0, 10)], "sends [100]"),
                           ([(0, 0, 100, 0, 9), None], "sends []"),
                           ([(0, 0, 100, 0, 8), (0, 1, 101, 0, 10)], "read 6 cycles")):
        problems = output_problems([(10, 0, True, slots)], start, counts, 1)
        assert problems and message in problems[0], slots


# ----------------------------------------------------------------------
# Ingress staging and phase tables
# ----------------------------------------------------------------------
@pytest.mark.parametrize("samples", [32, 17])
def test_ingress_staging_stays_within_eleven(samples):
    config = generate_maps.ingress_converter_major(samples)
    stream = model.full_rate_stream(config)
    staging = [model.Staging() for _ in range(config.converters)]
    for cycle in range(40 * config.in_length[0]):
        for port, (valid, frame_start, _, data) in enumerate(stream(cycle)):
            phase = cycle % config.in_length[port]
            for converter, samples_here in model.gather(config, port, phase, data).items():
                staging[converter].append(samples_here)
    assert max(s.peak for s in staging) <= model.STAGING_LIMIT
    assert all(s.frames >= 39 * config.in_length[0] for s in staging)


def test_m2_s17_needs_seventeen_phases():
    rows = model.format_rows([0, 1], 17)
    assert len(rows) == 17
    assert sum(row.count(0) for row in rows) == 4 * 17
    config = generate_maps.ingress_converter_major(17)
    assert config.in_length == [17] * model.PORTS


def test_m2_s17_sample_order():
    config = generate_maps.ingress_converter_major(17)
    stream = model.full_rate_stream(config)
    streams = model.converter_samples(config, [stream(k) for k in range(34)])
    first = streams[0][:20]
    flat = [v for k in range(34) for v in stream(k)[0][3]]
    assert first == flat[0:17] + flat[34:37]


# ----------------------------------------------------------------------
# Steady state
# ----------------------------------------------------------------------
@pytest.mark.parametrize("name", ["workload", "egress_s16", "egress_s32",
                                  "ingress_s32", "ingress_s17"])
def test_steady_state_order_and_rate(name):
    config = generate_maps.CASES[name]()
    system = model.System(config, model.full_rate_stream(config, multiblock=2), seed=11)
    system.run_until(int(0.6 * US))
    check_values(system)
    assert all(state == model.RUN for state in system.state)

    # Rate over the last 300 ns, per converter and ingress cycle
    window = 300 * NS
    start_cycle = system.out_cycle - window // model.OUT_PERIOD_PS
    count = sum(1 for cycle, _, _, slots in system.output if cycle >= start_cycle
                for slot in slots if slot)
    rate = count / config.converters / (window / model.IN_PERIOD_PS)
    assert 3.9 <= rate <= 4.1


@pytest.mark.parametrize("build", [generate_maps.egress_m4_s10, egress_m4_s15], ids=["s10", "s15"])
def test_m4_framer_delivers_every_sample_in_position(build):
    # Half-rate ingress rows for the four converters of egress port 0
    config = build()
    config.set_in_rows(0, [[0, 0, 1, 1] + [None] * 4])
    config.set_in_rows(2, [[4, 4, 5, 5] + [None] * 4])
    system = model.System(config, model.full_rate_stream(config, multiblock=2), seed=11)
    system.run_until(int(1.2 * US))
    positions = check_values(system)
    assert all(state == model.RUN for state in system.state)
    assert system.handshakes == [1] * config.converters
    frames = [slots for _, port, start, slots in system.output if port == 0 and start]
    assert len(frames) >= 40
    for converter in (0, 1, 4, 5):
        assert len(positions[(converter, 1)]) >= 400
        assert sorted(positions[(converter, 1)]) == list(range(len(positions[(converter, 1)])))


def test_egress_stream_of_s16_frame():
    config = generate_maps.egress_converter_major(16)
    cycles = model.egress_stream(config, 0, frames=2)
    assert len(cycles) == 8
    assert cycles[0] == (True, [(0, j) for j in range(8)])
    assert cycles[3] == (False, [(4, 8 + j) for j in range(8)])
    assert cycles[4][1][0] == (0, 16)


# ----------------------------------------------------------------------
# Flush handshake
# ----------------------------------------------------------------------
def apply_reset(system, kind, length_ps):
    start = system.time
    if kind == "in":
        system.in_rst_pin = 0
        system.run_until(start + length_ps)
        system.in_rst_pin = 1
    elif kind == "out":
        system.out_rst_pin = 0
        system.run_until(start + length_ps)
        system.out_rst_pin = 1
    else:
        system.enables = disabled_copy(system.config)
        system.run_until(start + length_ps)
        system.enables = system.config
    return system.time


PULSES = {"in": model.IN_PERIOD_PS, "out": model.OUT_PERIOD_PS, "ring": 10 * NS}


@pytest.mark.parametrize("kind", ["in", "out", "ring"])
@pytest.mark.parametrize("long_pulse", [False, True])
@pytest.mark.parametrize("seed", [1])
def test_case_one_each_reset_alone(kind, long_pulse, seed):
    config = two_converter_group()
    system = model.System(config, model.full_rate_stream(config, multiblock=8), seed=seed)
    run_to_case_one(system)
    handshakes = list(system.handshakes)
    length = 200 * NS if long_pulse else PULSES[kind]
    end = apply_reset(system, kind, length)
    system.run_until(end + 1 * US)
    assert all(n > h for n, h in zip(system.handshakes[:2], handshakes))
    assert system.state[:2] == [model.RUN, model.RUN]
    assert valid_after(system, end + 500 * NS) > 0
    check_values(system)


@pytest.mark.parametrize("seed", [1, 2])
def test_case_two_egress_reset_held_longer(seed):
    config = two_converter_group()
    system = model.System(config, model.full_rate_stream(config, multiblock=8), seed=seed)
    system.run_until(300 * NS)
    system.in_rst_pin = 0
    system.out_rst_pin = 0
    system.run_until(system.time + 20 * NS)
    system.in_rst_pin = 1
    system.run_until(system.time + 1 * US)
    assert system.state[:2] == [model.REQ, model.REQ]
    system.out_rst_pin = 1
    end = system.time
    system.run_until(end + 600 * NS)
    assert system.state[:2] == [model.RUN, model.RUN]
    assert valid_after(system, end + 400 * NS) > 0
    check_values(system)


def test_group_starts_at_one_marker():
    config = two_converter_group()
    system = model.System(config, model.full_rate_stream(config, multiblock=8), seed=4)
    system.run_until(300 * NS)
    apply_reset(system, "out", 50 * NS)
    system.run_until(system.time + 500 * NS)
    last = [max(system.starts[c].items())[1] for c in (0, 1)]
    assert last[0] == last[1]


def test_overflow_flushes_the_group():
    config = two_converter_group(first_slots=6)
    system = model.System(config, model.full_rate_stream(config, multiblock=8), seed=6)
    system.run_until(int(1.5 * US))
    assert system.handshakes[0] >= 3
    assert system.handshakes[0] == system.handshakes[1]
    check_values(system)


def test_faulty_variants_are_caught():
    # Overflow of one converter alone, with each converter starting at its
    # own marker, leaves its partner out of step
    config = two_converter_group(first_slots=6)
    system = model.System(config, model.full_rate_stream(config, multiblock=8), seed=6,
                          overflow_scope="converter", start_rule="own_marker")
    with pytest.raises(model.ModelError, match="out of step"):
        system.run_until(int(1.5 * US))

    # The group start alone holds the group in step through such overflows
    system = model.System(config, model.full_rate_stream(config, multiblock=8), seed=6,
                          overflow_scope="converter")
    system.run_until(int(1.5 * US))
    check_values(system)

    # A request dropped on a zero read pointer alone
    config = two_converter_group(release=1023)
    system = model.System(config, model.full_rate_stream(config, multiblock=8), seed=6,
                          flush_rule="pointer", start_limit=2048)
    with pytest.raises(model.ModelError, match="while the egress reads"):
        system.run_until(int(1.5 * US))

    # A reset that clears its own pointer
    config = two_converter_group()
    system = model.System(config, model.full_rate_stream(config, multiblock=8), seed=1,
                          reset_clears_pointer=True)
    run_to_case_one(system)
    with pytest.raises(model.ModelError, match="while the egress reads"):
        apply_reset(system, "in", 100 * NS)


def test_overflow_with_release_beyond_fifo_keeps_flushing():
    # Without the start limit, a release depth beyond the FIFO overflows
    config = two_converter_group(release=1023)
    system = model.System(config, model.full_rate_stream(config, multiblock=8), seed=6,
                          start_limit=2048)
    system.run_until(1 * US)
    assert system.handshakes[0] >= 2
    assert not system.output


def test_release_beyond_the_limit_starts_at_the_limit():
    config = two_converter_group(release=1023)
    system = model.System(config, model.full_rate_stream(config, multiblock=8), seed=6)
    system.run_until(2 * US)
    assert system.handshakes[0] == 1
    assert system.output
    check_values(system)


# ----------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------
def send(node, flits, reset_at=()):
    out = []
    for cycle, flit in enumerate(list(flits) + [None, None]):
        valid, data = (0, 0) if flit is None else (1, flit)
        got = node.cycle(valid, data, reset=cycle in reset_at)
        if got[0]:
            out.append(got[1])
    return out


def test_ring_write_then_read_back_to_back():
    node = model.RingNode()
    address = model.ADDRESS_OUT_PORT + 2
    flits = [model.header(model.TYPE_WRITE, 0, address), 0xFFFFFFFF,
             model.header(model.TYPE_READ, 0, address), 0]
    out = send(node, flits)
    assert out == [model.header(model.TYPE_RESPONSE, 0, address), 0xFFFFFFFF,
                   model.header(model.TYPE_RESPONSE, 0, address), 0x03FF1F01]


def test_ring_forwards_and_reads_unmapped_as_zero():
    node = model.RingNode(converters=6)
    flits = [model.header(model.TYPE_READ, 3, 0x10A), 0x1234,
             model.header(model.TYPE_READ, 0, 0x10E), 0x5555,
             model.header(model.TYPE_RESPONSE, 0, 0x001), 0xABCD]
    out = send(node, flits)
    assert out == [model.header(model.TYPE_READ, 2, 0x10A), 0x1234,
                   model.header(model.TYPE_RESPONSE, 0, 0x10E), 0,
                   model.header(model.TYPE_RESPONSE, 0, 0x001), 0xABCD]


def test_ring_reset_drops_half_packet():
    node = model.RingNode()
    address = model.ADDRESS_CONV
    flits = [model.header(model.TYPE_WRITE, 0, address), 0x331,
             model.header(model.TYPE_READ, 0, address), 0]
    out = send(node, flits, reset_at=(1,))
    assert node.read(address) == 0
    # The response header left before the reset, its data flit never does
    assert out == [model.header(model.TYPE_RESPONSE, 0, address),
                   model.header(model.TYPE_RESPONSE, 0, address), 0]


def test_ring_status_and_config():
    node = model.RingNode()
    node.set_overflow(3)
    node.map_illegal = 0b0001
    assert node.read(model.ADDRESS_STATUS) == 0x00010008
    node.write(model.ADDRESS_STATUS, 0x8)
    assert node.read(model.ADDRESS_STATUS) == 0x00010000

    config = generate_maps.workload()
    for address, data in config.registers():
        send(node, [model.header(model.TYPE_WRITE, 0, address), data])
    assert node.config().registers() == config.registers()


# ----------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------
def test_generated_cases_are_current():
    for name, build in generate_maps.CASES.items():
        path = ROOT / "tests" / "cases" / f"{name}.json"
        stored = json.loads(path.read_text())
        assert stored == json.loads(json.dumps(generate_maps.describe(name, build()))), name
