"""Bit-exact receiver from LVDS port words to report records and Ethernet frames."""

import numpy as np

from model import sounding, transceiver
from model.track import Tracker

MARGIN_BEFORE = 32
MARGIN_AFTER = 8
FILL_LIMIT = 2


def half_calibration(cal, half):
    """The four antennas' calibration lists of one half."""
    keys = ("gain", "offset_i", "offset_q", "int_delay", "mu")
    return {key: [int(v) for v in cal[key][4 * half:4 * half + 4]] for key in keys}


def lost_mask(lost, shape):
    """(8, N) bool mask from None, an antenna bit mask or a mask array."""
    if lost is None:
        return np.zeros(shape, dtype=bool)
    if np.ndim(lost) == 0:
        bits = np.array([(int(lost) >> antenna) & 1 for antenna in range(shape[0])], dtype=bool)
        return np.repeat(bits[:, None], shape[1], axis=1)
    return np.asarray(lost, dtype=bool)


class BitExactChain:
    """Fixed-point receiver composed from the unit models.

    cal holds eight-entry lists gain, offset_i, offset_q, int_delay, mu and a
    four-entry port_offset, in the register formats."""

    def __init__(self, cal, roots=None, params=None, ues=96, report_config=None):
        from model import comb, fft, front
        self.front, self.fft, self.comb = front, fft, comb
        self.cal = cal
        self.roots = list(sounding.DEFAULT_ROOTS if roots is None else roots)
        self.tracker = Tracker(params, arithmetic="fixed", ues=ues)
        self.report_config = report_config

    def corrected(self, i_part, q_part, lost=None):
        """(8, N) corrected int16 samples.

        lost is None, an 8-bit antenna mask for the whole span, or an (8, N)
        bool array; lost samples are forced to zero after the gain stage, as
        the correction does for a lost port."""
        samples = np.asarray(i_part, dtype=np.int64) + 1j * np.asarray(q_part, dtype=np.int64)
        mask = lost_mask(lost, samples.shape)
        halves = [self.front.correct_half(samples[4 * h:4 * h + 4], half_calibration(self.cal, h),
                                          mask[4 * h:4 * h + 4])
                  for h in range(2)]
        return np.concatenate([np.asarray(h) for h in halves])

    def comb_outputs(self, corrected, offset, symbol, combs=range(4)):
        """Comb transform of both halves for one symbol: (4 combs, 8 antennas, 256).

        Combs not asked for are left as zeros; the ones asked for go through
        the comb model's own de-spread and transform, as comb_transform does."""
        roots = [sounding.root_of(self.roots, symbol, comb) for comb in range(4)]
        outputs = np.zeros((4, 8, 256), dtype=complex)
        for half in range(2):
            block = corrected[4 * half:4 * half + 4, offset:offset + sounding.FFT_SIZE]
            bins = np.asarray(self.fft.fft1024(block))
            if len(combs) == 4:
                outputs[:, 4 * half:4 * half + 4] = self.comb.comb_transform(bins, roots)
                continue
            re = np.real(bins).astype(np.int64)
            im = np.imag(bins).astype(np.int64)
            for comb in combs:
                d_re, d_im = self.comb.despread_int(re, im, comb, roots[comb])
                t_re, t_im = self.comb.ifft256_int(d_re, d_im)
                outputs[comb, 4 * half:4 * half + 4] = t_re + 1j * t_im
        return outputs

    def cut(self, outputs, comb, shift, start):
        """(8, 32) window of one (comb, shift) with a window start."""
        halves = [self.comb.cut_window(outputs[comb, 4 * h:4 * h + 4], shift, start) for h in range(2)]
        return np.concatenate([np.asarray(h) for h in halves])

    def symbol_windows(self, i_part, q_part, segment_start, window, cuts, lost=None):
        """Windows of one sounding symbol, as FloatChain.symbol_windows."""
        corrected = self.corrected(i_part, q_part, lost)
        symbol = cuts[0][0] if cuts else 10
        combs = sorted({comb for _, comb, _, _ in cuts})
        outputs = self.comb_outputs(corrected, window - segment_start, symbol, combs)
        return [self.cut(outputs, comb, shift, start) for _, comb, shift, start in cuts]

    def windows_batch(self, segments, symbol, comb, shift, start):
        """Windows of many occasions of one cell, as a list of (8, 32).

        segments lists (i_part, q_part, segment_start, window). The unit
        models work row by row, so all occasions go through the FFT and the
        comb transform as one stack of rows, which gives the same integers as
        one call per half and occasion."""
        blocks = []
        for i_part, q_part, segment_start, window in segments:
            offset = window - segment_start
            blocks.append(self.corrected(i_part, q_part)[:, offset:offset + sounding.FFT_SIZE])
        rows = np.concatenate(blocks)
        bins = np.asarray(self.fft.fft1024(rows))
        root = sounding.root_of(self.roots, symbol, comb)
        d_re, d_im = self.comb.despread_int(np.real(bins).astype(np.int64), np.imag(bins).astype(np.int64),
                                            comb, root)
        t_re, t_im = self.comb.ifft256_int(d_re, d_im)
        taps = (t_re + 1j * t_im).reshape(len(segments), 8, 256)
        return [np.asarray(self.comb.cut_window(block, shift, start)) for block in taps]

    def process(self, descriptor, window):
        """Pass one occasion to the fixed-point tracker."""
        return self.tracker.process(descriptor, window)

    def frames(self, records):
        """Ethernet frames of a list of report records."""
        from model import report
        return report.build_frames(records, self.report_config)


def port_stream(i_part, q_part, port, first_sample, skew=0, drift=0.0, stops=()):
    """Words of one port and their arrival times in nominal port clock cycles."""
    count = i_part.shape[1]
    times = (4 * (first_sample + np.arange(count))[:, None] + np.arange(4)[None, :]).reshape(-1)
    times = times * (1.0 + drift)
    keep = np.ones(times.size, dtype=bool)
    for sample, cycles in stops:
        begin = 4 * (sample - first_sample)
        keep[max(begin, 0):max(begin + cycles, 0)] = False
    words = transceiver.port_words(i_part, q_part, port, first_sample, skew)
    return times[keep], words[keep]


def place_port(times, words, port_offset, span_start, span_length):
    """Put one port's samples on the timeline the way the port reader does.

    The port is released at a frame-pulse group, whose sample goes to the
    frame boundary plus port_offset. From then on every group must carry
    its word-0 marker and arrive within FILL_LIMIT - 1 cycles of the time the
    release implies, and a frame pulse may only come at its own position.
    On any fault the port is lost, gives zeros and waits for the next frame
    pulse. Returns (i0, q0, i1, q1, lost) arrays over the span."""
    fields = np.zeros((4, span_length), dtype=np.int64)
    lost = np.ones(span_length, dtype=bool)
    words = np.asarray(words, dtype=np.int64)
    times = np.asarray(times, dtype=float)
    data = words & 0xFFF
    signed = np.where(data >= 2048, data - 4096, data)
    marker = (words >> 12) & 1
    pulse = (words >> 13) & 1
    candidates = np.nonzero((marker == 1) & (pulse == 1))[0]

    index = 0
    while True:
        # release at the next frame-pulse word
        later = candidates[candidates >= index]
        if later.size == 0:
            break
        index = int(later[0])
        groups = (words.size - index) // 4
        if groups == 0:
            break
        frame = round((times[index] / 4 - port_offset) / sounding.FRAME_SAMPLES)
        position = frame * sounding.FRAME_SAMPLES + port_offset
        reference = times[index] - 4 * position

        # run until the first faulty group
        heads = index + 4 * np.arange(groups)
        positions = position + np.arange(groups)
        marker_ok = (marker[heads] == 1) & (marker[heads + 1] == 0) & (marker[heads + 2] == 0) \
            & (marker[heads + 3] == 0)
        late = np.abs(times[heads] - (reference + 4 * positions)) >= FILL_LIMIT
        misplaced = (pulse[heads] == 1) & ((positions - port_offset) % sounding.FRAME_SAMPLES != 0)
        faults = np.nonzero(~marker_ok | late | misplaced)[0]
        good = int(faults[0]) if faults.size else groups

        slots = positions[:good] - span_start
        inside = (slots >= 0) & (slots < span_length)
        for field in range(4):
            fields[field, slots[inside]] = signed[heads[:good][inside] + field]
        lost[slots[inside]] = False
        index = int(heads[good - 1]) + 4 if good else index + 1
        if faults.size:
            index = max(index, int(heads[good]) + 1)
    return fields[0], fields[1], fields[2], fields[3], lost


def timeline_samples(streams, port_offsets, span_start, span_length):
    """(8, N) I and Q samples and an (4, N) lost mask of the four ports on the timeline."""
    i_part = np.zeros((8, span_length), dtype=np.int64)
    q_part = np.zeros((8, span_length), dtype=np.int64)
    lost = np.zeros((4, span_length), dtype=bool)
    for port, (times, words) in enumerate(streams):
        i0, q0, i1, q1, port_lost = place_port(times, words, port_offsets[port], span_start, span_length)
        i_part[2 * port], q_part[2 * port] = i0, q0
        i_part[2 * port + 1], q_part[2 * port + 1] = i1, q1
        lost[port] = port_lost
    return i_part, q_part, lost


def port_rejoin(sample, port_offset):
    """Timeline sample of the first frame pulse of a port after the given sample."""
    frame = (sample - port_offset) // sounding.FRAME_SAMPLES + 1
    return frame * sounding.FRAME_SAMPLES + port_offset


def occasion_before(slot, symbol, boundary):
    """True when the occasion of (absolute slot, symbol) comes before a boundary (slot, symbol)."""
    return (slot, symbol) < tuple(boundary)


def run_stream(chain, streams, port_offsets, span_start, span_length, table, window_starts, sf_first_slot=0,
               dropped=(), restarts=(), track_resets=(), mem_resets=(), banks=None, port_resets=(),
               restart_boundaries=None):
    """Run every scheduled occasion of a span through a chain (bit-exact or float).

    streams are the four ports' (times, words); timeline sample 0 is slot 0 of
    superframe 0; table is the 1,920-entry schedule; window_starts maps UE to
    its window start; dropped is a set of (absolute slot, UE) to mark dropped.
    Occasions before absolute slot sf_first_slot are not cut, as before the
    superframe phase is loaded. restarts lists (reset slot, resume frame) of
    timeline restarts: nothing is cut from the reset slot until the resume
    frame, after which tl_gen has gone up by one and sf_count starts again
    from 0. track_resets and mem_resets list the (absolute slot, symbol) of
    the first occasion after a host reset of that domain, or only the slot
    for a reset where nothing is in flight, which is symbol 10. The tracker
    clears every UE's state before that occasion, and a track reset or a
    timeline restart also starts the report sequence again from 0.
    restart_boundaries maps the reset slot of a timeline restart to the
    (slot, symbol) of its first occasion that is not cut; occasions before
    it are cut as usual, and by default the whole reset slot is skipped.
    The model reports every occasion it cuts, and compare_reports.py judges
    which of them the receiver may lose near a reset in mid-traffic. The
    superframe count starts from 0 at the frame of the first phase load.
    port_resets lists (port, timeline sample) of port soft resets and of
    port losses measured in a run: the port is lost from that sample until
    its next frame pulse. Returns (descriptors, reports)."""
    i_part, q_part, port_lost = timeline_samples(streams, port_offsets, span_start, span_length)
    for port, sample in port_resets:
        rejoin = port_rejoin(sample, port_offsets[port])
        begin, end = max(sample - span_start, 0), max(min(rejoin - span_start, span_length), 0)
        port_lost[port, begin:end] = True
        i_part[2 * port:2 * port + 2, begin:end] = 0
        q_part[2 * port:2 * port + 2, begin:end] = 0
    antenna_lost = np.repeat(port_lost, 2, axis=0)
    corrected = chain.corrected(i_part, q_part, antenna_lost)

    descriptors = []
    reports = []
    first_slot = max(sf_first_slot, -(-span_start // sounding.SLOT_SAMPLES))
    last_slot = (span_start + span_length) // sounding.SLOT_SAMPLES
    buffer_index = 0
    load_base = (sf_first_slot // sounding.SLOTS_PER_FRAME) // 3

    def boundary(entry):
        return tuple(entry) if isinstance(entry, (list, tuple)) else (entry, sounding.SOUNDING_SYMBOLS[0])

    clears = sorted([(boundary(entry), True) for entry in track_resets]
                    + [(boundary(entry), False) for entry in mem_resets])
    restart_boundaries = dict(restart_boundaries or {})
    restart_points = sorted(tuple(restart_boundaries.get(reset_slot, (reset_slot, sounding.SOUNDING_SYMBOLS[0])))
                            for reset_slot, _ in restarts)
    if banks is None:
        banks = [(None, 0, table, window_starts)]
    for absolute in range(first_slot, last_slot + 1):
        # timeline generation and superframe count of this slot
        tl_gen = 1
        superframe_base = load_base
        for reset_slot, resume_frame in restarts:
            if absolute >= resume_frame * sounding.SLOTS_PER_FRAME:
                tl_gen += 1
                superframe_base = resume_frame // 3
        slot = absolute % sounding.SUPERFRAME_SLOTS
        sf_count = (absolute // sounding.SUPERFRAME_SLOTS - superframe_base) & 0xFFFF
        _, bank, table, window_starts = [period for period in banks
                                         if period[0] is None or period[0] <= absolute][-1]

        for symbol in sounding.SOUNDING_SYMBOLS:
            # A dsp reset clears the window-buffer crossing, which holds
            # every track unit in reset, so the report sequence starts again
            # too. Track and mem resets clear the state before their
            # boundary occasion.
            while restart_points and not occasion_before(absolute, symbol, restart_points[0]):
                restart_points.pop(0)
                chain.tracker.restart()
                chain.tracker.sequence = 0
            while clears and not occasion_before(absolute, symbol, clears[0][0]):
                _, track_reset = clears.pop(0)
                chain.tracker.restart()
                if track_reset:
                    chain.tracker.sequence = 0
            skipped = False
            for reset_slot, resume_frame in restarts:
                first_lost = restart_boundaries.get(reset_slot, (reset_slot, sounding.SOUNDING_SYMBOLS[0]))
                if not occasion_before(absolute, symbol, first_lost) \
                        and absolute < resume_frame * sounding.SLOTS_PER_FRAME:
                    skipped = True
            if skipped:
                continue
            window = absolute * sounding.SLOT_SAMPLES + sounding.window_start(symbol)
            offset = window - span_start
            if offset - MARGIN_BEFORE < 0 or offset + sounding.FFT_SIZE + MARGIN_AFTER > span_length:
                continue
            cells = [(ue, comb, shift) for ue, s, comb, shift in sounding.slot_cells(table, slot) if s == symbol]
            if not cells:
                continue
            lost_bits = 0
            for antenna in range(8):
                if antenna_lost[antenna, offset:offset + sounding.FFT_SIZE].any():
                    lost_bits |= 1 << antenna
            outputs = chain.comb_outputs(corrected, offset, symbol, sorted({comb for _, comb, _ in cells}))
            for ue, comb, shift in cells:
                start = window_starts[ue]
                drop = (absolute, ue) in dropped
                descriptor = {
                    "ue": ue, "slot": slot, "symbol": symbol - 10, "comb": comb, "shift": shift,
                    "bank": bank, "window_start": start, "buffer_index": buffer_index % 32,
                    "lost": lost_bits, "dropped": int(drop), "tl_gen": tl_gen & 0xF,
                    "sf_count": sf_count,
                }
                if not drop:
                    buffer_index += 1
                taps = None if drop else chain.cut(outputs, comb, shift, start)
                descriptors.append(descriptor)
                reports.extend(chain.process(descriptor, taps))
    return descriptors, reports
