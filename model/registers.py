"""Register map, settings decode and AXI4-Lite answers of Pitcairn-DCR."""

from dataclasses import dataclass

OKAY = 0
SLVERR = 2
DECERR = 3

ID_VALUE = 0x44435231
CHANNELS = 4
CHANNEL_BASE = 0x100
CHANNEL_STRIDE = 0x20
TEMPLATE_BASE = 0x800
TEMPLATE_CHANNEL_STRIDE = 0x200
TEMPLATE_ECHO_STRIDE = 0x100
TEMPLATE_TAPS = 64

# Channel registers by offset: name, writable bits, reset value
CHANNEL_REGISTERS = {
    0x00: ("ctrl", 0x0001, 0),
    0x04: ("status", 0x0007, 1),
    0x08: ("echo", 0x0F73, 0x820),
    0x0C: ("gain", 0xFFFF, 0x410),
    0x10: ("accum", 0x1FFF, 4),
    0x14: ("search", 0xFF3F, 0x801),
    0x18: ("threshold", 0xFFFF, 64),
}
SETTINGS_NAMES = ("echo", "gain", "accum", "search", "threshold")
SETTINGS_MASKS = {name: mask for name, mask, _ in CHANNEL_REGISTERS.values()}
SETTINGS_RESET = {name: reset for name, _, reset in CHANNEL_REGISTERS.values()}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def accum_valid(word):
    return 4 <= word & 0x1FFF <= 4096


def search_valid(word):
    return 1 <= word & 0x3F <= 32


@dataclass
class Settings:
    echo_en: int
    dither: int
    err_shift: int
    kp: int
    ki: int
    accum: int
    search_frames: int
    distance: int
    threshold: int

    @classmethod
    def from_registers(cls, echo, gain, accum, search, threshold):
        if not accum_valid(accum) or not search_valid(search):
            raise ValueError("ACCUM.FRAMES or SEARCH.FRAMES out of range")
        return cls(
            echo_en=echo & 3,
            dither=(echo >> 4) & 7,
            err_shift=(echo >> 8) & 15,
            kp=gain & 0xFF,
            ki=(gain >> 8) & 0xFF,
            accum=accum & 0x1FFF,
            search_frames=search & 0x3F,
            distance=(search >> 8) & 0xFF,
            threshold=threshold & 0xFFFF,
        )

    @classmethod
    def reset(cls):
        return cls.from_registers(*(SETTINGS_RESET[name] for name in SETTINGS_NAMES))

    def registers(self):
        """Register words (ECHO, GAIN, ACCUM, SEARCH, SEARCH_THRESHOLD) that give these settings."""
        return (
            (self.echo_en & 3) | (self.dither & 7) << 4 | (self.err_shift & 15) << 8,
            (self.kp & 0xFF) | (self.ki & 0xFF) << 8,
            self.accum & 0x1FFF,
            (self.search_frames & 0x3F) | (self.distance & 0xFF) << 8,
            self.threshold & 0xFFFF,
        )


def decode(address):
    """Return (name, channel, detail) for a byte address, or None outside the map."""
    address &= 0xFFC
    if address == 0x000:
        return ("id", None, None)
    if address == 0x004:
        return ("stopped", None, None)
    if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE:
        channel, offset = divmod(address - CHANNEL_BASE, CHANNEL_STRIDE)
        entry = CHANNEL_REGISTERS.get(offset)
        return (entry[0], channel, None) if entry else None
    if address >= TEMPLATE_BASE:
        channel, rest = divmod(address - TEMPLATE_BASE, TEMPLATE_CHANNEL_STRIDE)
        echo, offset = divmod(rest, TEMPLATE_ECHO_STRIDE)
        return ("template", channel, (echo, offset // 4))
    return None


class RegisterModel:
    """Register file as seen from the AXI4-Lite port.

    The channels' STATUS.STOPPED bits are not state of this model. They come
    with every access, as the testbench sees them at that moment.
    """

    def __init__(self):
        self.templates = [[[None] * TEMPLATE_TAPS for _ in range(2)] for _ in range(CHANNELS)]
        self.reset()

    def reset(self):
        # Templates have no reset
        self.stop = [0] * CHANNELS
        self.words = [dict(SETTINGS_RESET) for _ in range(CHANNELS)]

    def settings(self, channel):
        return Settings.from_registers(*(self.words[channel][name] for name in SETTINGS_NAMES))

    def template(self, channel, echo):
        return list(self.templates[channel][echo])

    def echo_enabled(self, channel, echo):
        return bool(self.words[channel]["echo"] >> echo & 1)

    def write(self, address, data, strb, stopped):
        target = decode(address)
        if target is None:
            return DECERR
        if strb != 0xF:
            return SLVERR
        name, channel, detail = target

        if name in ("id", "stopped", "status"):
            return SLVERR

        if name == "ctrl":
            stop = data & 1
            if stop == self.stop[channel]:
                return OKAY
            if self.stop[channel] != int(bool(stopped[channel])):
                return SLVERR
            self.stop[channel] = stop
            return OKAY

        if name == "template":
            echo, tap = detail
            if self.stop[channel] or stopped[channel] or self.echo_enabled(channel, echo):
                return SLVERR
            self.templates[channel][echo][tap] = to_signed(data, 12)
            return OKAY

        # Settings
        if not (self.stop[channel] and stopped[channel]):
            return SLVERR
        word = data & SETTINGS_MASKS[name]
        if name == "accum" and not accum_valid(word):
            return SLVERR
        if name == "search" and not search_valid(word):
            return SLVERR
        self.words[channel][name] = word
        return OKAY

    def read(self, address, stopped, placed=None):
        """Return (data, resp). placed gives each channel's 2-bit mask of placed echoes."""
        target = decode(address)
        if target is None:
            return 0, DECERR
        name, channel, _ = target

        if name == "id":
            return ID_VALUE, OKAY
        if name == "stopped":
            return sum(int(bool(stopped[n])) << n for n in range(CHANNELS)), OKAY
        if name == "ctrl":
            return self.stop[channel], OKAY
        if name == "status":
            echoes = (placed[channel] & 3) if placed is not None else 0
            return int(bool(stopped[channel])) | echoes << 1, OKAY
        if name == "template":
            return 0, SLVERR
        return self.words[channel][name], OKAY
