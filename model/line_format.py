"""Line format of the texture cache: raw and compressed lines, fill beats and returns.

Every function follows the Interface chapter (Line format, L2 link). The testbench
keeps its own copy of the address functions (region, entry, salt) and checks it against
the probe records that make_cases.py writes.
"""

WIDTHS = (0, 1, 2, 3, 4, 5, 6, 8)
SEGMENT_BITS = 256
STREAM_BITS = 1024

# surfaces by line address bits 32:28
REGION_RAW = 0
REGION_COMPRESSED = 1
REGION_SPARSE = 2

RAW_LINES = 64
COMPRESSED_LINES = 64
LINES = RAW_LINES + COMPRESSED_LINES

MASK64 = (1 << 64) - 1


def texel_channels(texel):
    return [(texel >> (8 * c)) & 0xFF for c in range(4)]


def texel_from_channels(channels):
    value = 0
    for c, channel in enumerate(channels):
        value |= (channel & 0xFF) << (8 * c)
    return value


def pack_sector(sub_blocks, k):
    """Sector k of a line given as eight sub-blocks of four texels."""
    data = 0
    for t in range(4):
        data |= sub_blocks[2 * k][t] << (32 * t)
        data |= sub_blocks[2 * k + 1][t] << (128 + 32 * t)
    return data


def unpack_sector(data):
    low = [(data >> (32 * t)) & 0xFFFFFFFF for t in range(4)]
    high = [(data >> (128 + 32 * t)) & 0xFFFFFFFF for t in range(4)]
    return low, high


def sectors_of(sub_blocks):
    return [pack_sector(sub_blocks, k) for k in range(4)]


def stream_bits(header):
    return sum(32 + 16 * WIDTHS[(header >> (3 * j)) & 7] for j in range(8))


def segments_of(header):
    return (stream_bits(header) + SEGMENT_BITS - 1) // SEGMENT_BITS


def offset_of(header, j):
    return sum(32 + 16 * WIDTHS[(header >> (3 * i)) & 7] for i in range(j))


def encode(header, bases, deltas):
    """Bit stream of a compressed line; deltas[j][t][c] are signed integers."""
    stream = 0
    position = 0
    for j in range(8):
        w = WIDTHS[(header >> (3 * j)) & 7]
        stream |= bases[j] << position
        position += 32
        for t in range(4):
            for c in range(4):
                if w:
                    limit = 1 << (w - 1)
                    assert -limit <= deltas[j][t][c] < limit
                    stream |= (deltas[j][t][c] & ((1 << w) - 1)) << position
                position += w
    assert position == stream_bits(header) <= STREAM_BITS
    return stream


def field(stream, position, width):
    return (stream >> position) & ((1 << width) - 1)


def signed(value, width):
    if width and value >= 1 << (width - 1):
        return value - (1 << width)
    return value


def decode(stream, header):
    """Eight sub-blocks of four texels, read bit by bit from the stream."""
    sub_blocks = []
    for j in range(8):
        w = WIDTHS[(header >> (3 * j)) & 7]
        offset = offset_of(header, j)
        base = texel_channels(field(stream, offset, 32))
        texels = []
        for t in range(4):
            channels = []
            for c in range(4):
                delta = signed(field(stream, offset + 32 + (4 * t + c) * w, w), w)
                channels.append((base[c] + delta) % 256)
            texels.append(texel_from_channels(channels))
        sub_blocks.append(texels)
    return sub_blocks


def stream_segments(stream):
    return [field(stream, SEGMENT_BITS * n, SEGMENT_BITS) for n in range(4)]


def region(address):
    return (address >> 28) & 0x1F


def is_compressed(address):
    return region(address) == REGION_COMPRESSED


def entry(address):
    """Table entry that L2 serves for a line address."""
    mixed = (address >> 2) + 3 * (address >> 9)
    if is_compressed(address):
        return RAW_LINES + mixed % COMPRESSED_LINES
    return mixed % RAW_LINES


def salt(address):
    """Per-address channel offsets, so that no two addresses return the same line."""
    value = (address * 0x9E3779B1) & MASK64
    value ^= value >> 29
    return value & 0xFFFFFFFF


def add_salt(texel, salt_value):
    base = texel_channels(texel)
    offset = texel_channels(salt_value)
    return texel_from_channels([(base[c] + offset[c]) % 256 for c in range(4)])


def salt_sector(data, salt_value):
    result = 0
    for t in range(8):
        texel = (data >> (32 * t)) & 0xFFFFFFFF
        result |= add_salt(texel, salt_value) << (32 * t)
    return result


def salt_stream(stream, header, salt_value):
    """Adding the salt to every base adds it to every decoded texel."""
    for j in range(8):
        offset = offset_of(header, j)
        base = field(stream, offset, 32)
        stream &= ~(0xFFFFFFFF << offset)
        stream |= add_salt(base, salt_value) << offset
    return stream


class LineTable:
    """The lines that the bench's L2 model serves, indexed by entry()."""

    def __init__(self, streams, metas, texels):
        self.streams = streams
        self.metas = metas
        self.texels = texels

    def fill(self, address, mask):
        """Fill beats (sector or segment index, data, last) that L2 sends for a request."""
        e = entry(address)
        s = salt(address)
        meta = self.metas[e]
        if mask == 0xF and meta >> 24:
            header = meta & 0xFFFFFF
            stream = 0
            for n, segment in enumerate(self.streams[e]):
                stream |= segment << (SEGMENT_BITS * n)
            segments = stream_segments(salt_stream(stream, header, s))
            count = segments_of(header)
            return [(n, segments[n], n == count - 1) for n in range(count)]
        sectors = [k for k in range(4) if mask >> k & 1]
        return [(k, salt_sector(self.streams[e][k], s), k == sectors[-1]) for k in sectors]

    def returns(self, address, mask):
        """Return beats (sector, data, last) for a request; a zero mask asks for every sector."""
        mask = mask or 0xF
        e = entry(address)
        s = salt(address)
        sectors = [k for k in range(4) if mask >> k & 1]
        return [(k, salt_sector(self.texels[e][k], s), k == sectors[-1]) for k in sectors]

    def first_segment_latency(self, address, sector):
        """Segment holding the last bit of the sector's second sub-block (compressed lines)."""
        meta = self.metas[entry(address)]
        header = meta & 0xFFFFFF
        return (offset_of(header, 2 * sector + 2) - 1) // SEGMENT_BITS
