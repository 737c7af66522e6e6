# ----------------------------------------------------------------------
# miu_model.py    Reference model of the Jubbah-MIU port
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

SECTORS       = 4096
SECTOR_BITS   = 128
SECTOR_MASK   = (1 << SECTOR_BITS) - 1
LANES         = 4
SLICES        = 4
SUBBANKS      = 4
ROWS          = 256
BLOCKS        = 16
REGIONS       = 8
FINE          = 0
COARSE        = 1

# Register map
REG_ID         = 0x000
REG_CTRL       = 0x004
REG_STATUS     = 0x008
REG_BLOCK_MODE = 0x00C
REG_MBIST_FAIL = 0x010
REG_REGION     = 0x100
ID_VALUE       = 0x4D49_0100

STATUS_IDLE          = 1 << 0
STATUS_ALIAS         = 1 << 1
STATUS_WR_LAST_ERROR = 1 << 2
STATUS_MBIST_BUSY    = 1 << 3
STATUS_MBIST_DONE    = 1 << 4

RESP_OKAY   = 0
RESP_SLVERR = 2

# TAP
IDCODE            = 0x14D4_9001
IR_CAPTURE        = 0b0101
IR_EXTEST         = 0b0000
IR_IDCODE         = 0b0001
IR_SAMPLE_PRELOAD = 0b0010
IR_MBIST_CTRL     = 0b1000
IR_MBIST_STATUS   = 0b1001
IR_BYPASS         = 0b1111


# ----------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------

def field2(sector, index):
    return (sector >> (2 * index)) & 3


def fine_location(sector):
    slice_number = 0
    for index in range(6):
        slice_number ^= field2(sector, index)
    subbank = field2(sector, 1) ^ field2(sector, 3) ^ field2(sector, 5)
    row = (sector >> 4) & 0xFF
    return slice_number, subbank, row


def coarse_location(sector):
    slice_number = (sector >> 8) & 3
    subbank = sector & 3
    row = (((sector >> 10) & 3) << 6) | ((sector >> 2) & 0x3F)
    return slice_number, subbank, row


def location(sector, mode):
    if mode == COARSE:
        return coarse_location(sector)
    return fine_location(sector)


def location_index(place):
    slice_number, subbank, row = place
    return (slice_number << 10) | (subbank << 8) | row


def block_of(sector):
    return (sector >> 8) & 0xF


def mode_of(sector, block_mode):
    return (block_mode >> block_of(sector)) & 1


# ----------------------------------------------------------------------
# Region table
# ----------------------------------------------------------------------

@dataclass
class Region:
    enable: int = 0
    mode: int = FINE
    base: int = 0
    limit: int = 0

    def word(self):
        return (self.enable & 1) | ((self.mode & 1) << 1) | ((self.base & 0xF) << 8) | ((self.limit & 0xF) << 16)

    @staticmethod
    def from_word(word):
        return Region((word >> 0) & 1, (word >> 1) & 1, (word >> 8) & 0xF, (word >> 16) & 0xF)


def compile_block_mode(regions, default_mode):
    vector = 0
    for block in range(BLOCKS):
        mode = default_mode & 1
        for region in regions:
            if region.enable and region.base <= block <= region.limit:
                mode = region.mode
                break
        vector |= mode << block
    return vector


def alias_flag(block_mode):
    for group in range(4):
        bits = (block_mode >> (4 * group)) & 0xF
        if bits not in (0x0, 0xF):
            return 1
    return 0


# ----------------------------------------------------------------------
# Descriptors and expander order
# ----------------------------------------------------------------------

@dataclass
class Descriptor:
    write: int
    ident: int
    base: int
    stride: int
    rows: int
    cols: int

    def sector_count(self):
        return (self.rows + 1) * (self.cols + 1)

    def sectors(self):
        addresses = []
        for k in range(self.sector_count()):
            row = k // (self.cols + 1)
            column = k % (self.cols + 1)
            addresses.append((self.base + row * self.stride + column) % SECTORS)
        return addresses

    def beat_count(self):
        return (self.sector_count() + LANES - 1) // LANES

    def beats(self):
        """Each beat as (sector addresses by lane, lane mask, last)."""
        addresses = self.sectors()
        result = []
        for beat in range(self.beat_count()):
            lanes = addresses[LANES * beat: LANES * beat + LANES]
            mask = (1 << len(lanes)) - 1
            last = 1 if beat == self.beat_count() - 1 else 0
            result.append((lanes, mask, last))
        return result


@dataclass
class ReadBeat:
    ident: int
    data: list
    known: int
    mask: int
    last: int

    def word(self):
        value = 0
        for lane in range(LANES):
            value |= (self.data[lane] & SECTOR_MASK) << (SECTOR_BITS * lane)
        value |= (self.last & 0xF) << 512
        value |= (self.mask & 0xF) << 516
        value |= (self.known & 0xF) << 520
        value |= (self.ident & 0xFF) << 524
        return value


def pack_beat(sectors):
    value = 0
    for lane, sector in enumerate(sectors):
        value |= (sector & SECTOR_MASK) << (SECTOR_BITS * lane)
    return value


def unpack_beat(value):
    return [(value >> (SECTOR_BITS * lane)) & SECTOR_MASK for lane in range(LANES)]


# ----------------------------------------------------------------------
# Scratchpad storage and the register file
# ----------------------------------------------------------------------

@dataclass
class Scratchpad:
    storage: list = field(default_factory=lambda: [None] * SECTORS)
    regions: list = field(default_factory=lambda: [Region() for _ in range(REGIONS)])
    default_mode: int = FINE

    def block_mode(self):
        return compile_block_mode(self.regions, self.default_mode)

    def register_write(self, address, data, strobe=0xF):
        def merge(old):
            new = old
            for byte in range(4):
                if (strobe >> byte) & 1:
                    byte_mask = 0xFF << (8 * byte)
                    new = (new & ~byte_mask) | (data & byte_mask)
            return new
        if address == REG_CTRL:
            self.default_mode = merge(self.default_mode) & 1
            return RESP_OKAY
        if REG_REGION <= address < REG_REGION + 4 * REGIONS and address % 4 == 0:
            number = (address - REG_REGION) // 4
            self.regions[number] = Region.from_word(merge(self.regions[number].word()))
            return RESP_OKAY
        if address in (REG_ID, REG_STATUS, REG_BLOCK_MODE, REG_MBIST_FAIL):
            return RESP_OKAY
        return RESP_SLVERR

    def register_read(self, address, idle=1, mbist_fail=0, status_flags=0):
        if address == REG_ID:
            return ID_VALUE, RESP_OKAY
        if address == REG_CTRL:
            return self.default_mode, RESP_OKAY
        if address == REG_STATUS:
            status = (STATUS_IDLE if idle else 0) | (STATUS_ALIAS if alias_flag(self.block_mode()) else 0)
            return status | status_flags, RESP_OKAY
        if address == REG_BLOCK_MODE:
            return self.block_mode(), RESP_OKAY
        if address == REG_MBIST_FAIL:
            return mbist_fail, RESP_OKAY
        if REG_REGION <= address < REG_REGION + 4 * REGIONS and address % 4 == 0:
            return self.regions[(address - REG_REGION) // 4].word(), RESP_OKAY
        return 0, RESP_SLVERR

    def write(self, descriptor, beat_words):
        """Apply a write descriptor; later sector index wins on overlap."""
        vector = self.block_mode()
        for beat, (lanes, _mask, _last) in enumerate(descriptor.beats()):
            data = unpack_beat(beat_words[beat])
            for lane, sector in enumerate(lanes):
                place = location_index(location(sector, mode_of(sector, vector)))
                self.storage[place] = data[lane]

    def read(self, descriptor):
        vector = self.block_mode()
        result = []
        for lanes, mask, last in descriptor.beats():
            data = [0] * LANES
            known = 0
            for lane, sector in enumerate(lanes):
                value = self.storage[location_index(location(sector, mode_of(sector, vector)))]
                if value is not None:
                    data[lane] = value
                    known |= 1 << lane
            result.append(ReadBeat(descriptor.ident, data, known, mask, last))
        return result

    def clear(self):
        self.storage = [None] * SECTORS
