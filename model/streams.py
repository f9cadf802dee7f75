# ----------------------------------------------------------------------------
# streams.py
# Marker alignment and padding of pixel streams
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

WIDTH = 640

SEEK = "seek"
RUN = "run"
DISCARD = "discard"
HOLD = "hold"


@dataclass(frozen=True)
class Transfer:
    rgb: int
    sof: bool = False
    eol: bool = False


def decode_transfers(values):
    return [Transfer(value & 0xFFFFFF, bool(value >> 25 & 1), bool(value >> 24 & 1)) for value in values]


def encode_transfer(transfer):
    return int(transfer.sof) << 25 | int(transfer.eol) << 24 | (transfer.rgb & 0xFFFFFF)


def frame_transfers(frame):
    """Clean transfers of one frame given as (rows, width) packed RGB."""
    rows, width = frame.shape
    return [Transfer(int(frame[y, x]), x == 0 and y == 0, x == width - 1)
            for y in range(rows) for x in range(width)]


@dataclass
class StreamResult:
    frames: list = field(default_factory=list)
    discarded: int = 0
    padded: int = 0
    faults: int = 0
    state: str = SEEK


# ----------------------------------------------------------------------------
# One stream
# ----------------------------------------------------------------------------

class StreamAligner:
    """Per-stream states of the specification, section 4.

    A pixel with sof is held (state hold) until the pair starts the frame, so
    the pad state never appears here: padding happens at once, as zeros left
    in the frame buffer.
    """

    def __init__(self, frame_rows, width=WIDTH):
        self.rows = frame_rows
        self.width = width
        self.result = StreamResult()
        self.frame = None
        self.held = None
        self.x = 0
        self.y = 0
        self.taken = 0

    @property
    def state(self):
        return self.result.state

    @state.setter
    def state(self, value):
        self.result.state = value

    @property
    def ready(self):
        return self.state != HOLD

    def offer(self, transfer):
        """Take one port transfer; returns 'seek_discard', 'discard', 'take' or 'hold'."""
        if self.state == HOLD:
            raise RuntimeError("transfer offered while the stream holds its (0, 0) pixel")

        if self.state == SEEK:
            if transfer.sof:
                return self.hold(transfer)
            self.result.discarded += 1
            return "seek_discard"

        if transfer.sof:
            self.result.faults += 1
            self.close_frame()
            return self.hold(transfer)

        if self.state == DISCARD:
            self.result.discarded += 1
            if transfer.eol:
                self.state = RUN
            return "discard"

        self.take(transfer)
        return "take"

    def hold(self, transfer):
        self.held = transfer
        self.state = HOLD
        return "hold"

    def start(self):
        """Start the frame with the held pixel as (0, 0)."""
        self.frame = np.zeros((self.rows, self.width), dtype=np.int64)
        self.x = self.y = self.taken = 0
        self.state = RUN
        held, self.held = self.held, None
        self.take(held)

    def drop(self):
        self.result.discarded += 1
        self.held = None
        self.state = SEEK

    def take(self, transfer):
        self.frame[self.y, self.x] = transfer.rgb
        self.taken += 1
        if self.x == self.width - 1 and not transfer.eol:
            self.result.faults += 1
            if self.y == self.rows - 1:
                self.close_frame()
            else:
                self.next_line()
                self.state = DISCARD
        elif transfer.eol:
            if self.x < self.width - 1:
                self.result.faults += 1
            if self.y == self.rows - 1:
                self.close_frame()
            else:
                self.next_line()
        else:
            self.x += 1

    def next_line(self):
        self.result.padded += self.width - 1 - self.x
        self.taken += self.width - 1 - self.x
        self.x = 0
        self.y += 1

    def close_frame(self):
        self.result.padded += self.rows * self.width - self.taken
        self.result.frames.append(self.frame)
        self.frame = None
        self.state = SEEK


# ----------------------------------------------------------------------------
# Streams and pairs
# ----------------------------------------------------------------------------

def align_stream(transfers, frame_rows, width=WIDTH):
    """Frames and counts of one stream, its held pixel released at once.

    This leaves out the half-frame rule, which needs the other stream's timing
    (see align_pair).
    """
    aligner = StreamAligner(frame_rows, width)
    for transfer in transfers:
        if aligner.offer(transfer) == "hold":
            aligner.start()
    return aligner.result


def pair_frames(left, right):
    return list(zip(left.frames, right.frames))


def align_pair(left, right, frame_rows, order=None, width=WIDTH):
    """Both streams with the half-frame rule, for a given acceptance order.

    order lists 'L' or 'R' for each accepted transfer. Without it, the streams
    take turns, and a stream that holds its (0, 0) pixel or has no transfer
    left is skipped. A frame starts when both streams hold their (0, 0) pixel.
    """
    aligners = (StreamAligner(frame_rows, width), StreamAligner(frame_rows, width))
    sources = (left, right)
    positions = [0, 0]
    seek_count = [0, 0]
    dropped = [False, False]
    limit = width // 2 * frame_rows

    def accept(side):
        if not aligners[side].ready:
            raise ValueError(f"stream {'LR'[side]} offered a transfer while it holds (0, 0)")
        if positions[side] >= len(sources[side]):
            raise ValueError(f"stream {'LR'[side]} has no transfer left")
        event = aligners[side].offer(sources[side][positions[side]])
        positions[side] += 1
        other = 1 - side

        if event == "hold":
            seek_count[side] = 0
            dropped[side] = False

        # A stream that has dropped its own held pixel does not count towards
        # the other's limit, or two equal streams would drop in turn for ever.
        if event == "seek_discard" and aligners[other].state == HOLD and not dropped[side]:
            seek_count[other] += 1
            if seek_count[other] > limit:
                aligners[other].drop()
                dropped[other] = True

        if aligners[0].state == HOLD and aligners[1].state == HOLD:
            aligners[0].start()
            aligners[1].start()

    if order is not None:
        for label in order:
            accept("LR".index(label))
    else:
        side = 0
        while True:
            movable = [s for s in (side, 1 - side)
                       if aligners[s].ready and positions[s] < len(sources[s])]
            if not movable:
                break
            accept(movable[0])
            side = 1 - movable[0]

    return aligners[0].result, aligners[1].result
