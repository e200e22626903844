# Front end: baselines and segmentation

from model.regs import complete, front_shift
from model.fit import pack_header, unpack_header, GAS_SLOT

ETALON_SLOT = 6
SEGMENT_WORDS = 11
MAX_LENGTH = 40
MAX_SEGMENTS = 88
LEAD_IN = 2


class FrontEnd:
    def __init__(self, regs):
        regs = complete(regs)
        self.thresh = list(regs["thresh"])
        self.shift = front_shift(regs)
        self.reset()

    def reset(self):
        self.state = [None] * 8
        self.start_sweep()

    def start_sweep(self):
        self.history = [[] for _ in range(8)]
        self.open = [None] * 8
        self.segments = []
        self.counts = [0] * 8
        self.drops = 0
        self.too_long = False

    def level(self, x, slot, baseline):
        return baseline - x if slot == GAS_SLOT else x - baseline

    def sample(self, x, slot, n):
        if slot == ETALON_SLOT:
            return
        if n > 8191:
            self.too_long = True
            return

        # Prime the baseline, then test against its value from before this sample
        if self.state[slot] is None:
            self.state[slot] = x << 10
        baseline = self.state[slot] >> 10
        d = self.level(x, slot, baseline)
        history = self.history[slot]
        segment = self.open[slot]

        if segment is not None:
            # Store and test the close rules; the threshold rule wins over the length rule
            segment["samples"].append(x)
            segment["quiet"] = segment["quiet"] + 1 if d <= self.thresh[slot] else 0
            if segment["quiet"] >= 2:
                self.close(slot, clipped=False, cut=False)
            elif len(segment["samples"]) >= MAX_LENGTH:
                self.close(slot, clipped=True, cut=False)
        elif d > self.thresh[slot]:
            limit = 16 if slot == GAS_SLOT else 12
            if self.counts[slot] >= limit or len(self.segments) >= MAX_SEGMENTS:
                # A refused opening leaves the slot idle, so the baseline keeps tracking
                # and every further sample above threshold counts as another drop.
                self.drops += 1
                self.update_baseline(x, slot)
            else:
                # Take the lead-in from this sweep only, so a segment never reaches back
                # across a marker
                lead = history[-LEAD_IN:]
                segment = {
                    "slot": slot,
                    "index": self.counts[slot],
                    "n0": n - len(lead),
                    "baseline": baseline,
                    "samples": list(lead) + [x],
                    "quiet": 0,
                    "clipped": False,
                    "cut": False,
                }
                self.counts[slot] += 1
                self.segments.append(segment)
                self.open[slot] = segment
        else:
            self.update_baseline(x, slot)

        history.append(x)
        if len(history) > LEAD_IN:
            del history[0]

    def update_baseline(self, x, slot):
        state = self.state[slot]
        self.state[slot] = state + (((x << 10) - state) >> self.shift)

    def close(self, slot, clipped, cut):
        segment = self.open[slot]
        segment["clipped"] = clipped
        segment["cut"] = cut
        segment["length"] = len(segment["samples"])
        self.open[slot] = None

    def end_sweep(self):
        for slot in range(8):
            if self.open[slot] is not None:
                self.close(slot, clipped=False, cut=True)
        finished = [
            {key: segment[key] for key in
             ("slot", "index", "n0", "length", "clipped", "cut", "baseline", "samples")}
            for segment in self.segments
        ]
        self.last_counts = self.counts[:]
        self.last_drops = self.drops
        self.last_too_long = self.too_long
        self.start_sweep()
        return finished


def sweep_bank_image(segments):
    image = {}
    for j, segment in enumerate(segments):
        base = SEGMENT_WORDS * j
        image[base] = pack_header(segment["slot"], segment["index"], segment["n0"],
                                  segment["length"], segment["clipped"], segment["cut"],
                                  segment["baseline"])
        samples = segment["samples"]
        for word in range((len(samples) + 3) // 4):
            value = 0
            for lane, x in enumerate(samples[4 * word:4 * word + 4]):
                value |= (x & 0x3FFF) << (16 * lane)
            image[base + 1 + word] = value
    return image


def segments_from_image(image, count):
    segments = []
    for j in range(count):
        base = SEGMENT_WORDS * j
        header = unpack_header(image[base])
        samples = []
        for i in range(header["length"]):
            samples.append((image[base + 1 + i // 4] >> (16 * (i % 4))) & 0x3FFF)
        header["samples"] = samples
        segments.append(header)
    return segments
