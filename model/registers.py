"""Register map, partition shadow and active sets, and their decoding."""

# top registers
TOP_ID = 0x000
TOP_CONTROL = 0x001
TOP_FAST_THRESHOLD = 0x002
TOP_CORNER_COUNT = 0x003
TOP_MIN_SCORE = 0x004
ID_VALUE = 0x4C444302
THRESHOLD_RESET = 20
MIN_SCORE_RESET = 0
MIN_SCORE_BITS = 12

# partition registers
CONTROL = 0x00
STATUS = 0x01
ERRORS = 0x02
FRAMES = 0x03
CENTRE = 0x04
K12 = 0x05
K34 = 0x06
LIMIT = 0x07
ORDER = 0x08
FACE_BASE = 0x10

COMMIT = 1 << 0
SOFT_RESET = 1 << 1
STATUS_PENDING = 1 << 0
STATUS_OUT_OF_WINDOW = 1 << 1
STATUS_IN_FRAME = 1 << 2

FACES = 5


def face_address(face, index):
    return FACE_BASE + 16 * face + index


def shadow_widths():
    """Width of every shadow register, by partition word address."""
    widths = {CENTRE: 32, K12: 32, K34: 32, LIMIT: 24, ORDER: FACES}
    for face in range(FACES):
        for index in range(9):
            widths[face_address(face, index)] = 26 if index < 3 else 16
    return widths


SHADOW_WIDTHS = shadow_widths()


def partition_address(camera, address):
    return ((camera + 1) << 8) | address


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, bits):
    return value & ((1 << bits) - 1)


class PartitionRegisters:
    """Shadow set, PENDING and the active set of one partition."""

    def __init__(self):
        self.shadow = {address: 0 for address in SHADOW_WIDTHS}
        self.active = dict(self.shadow)
        self.pending = False

    def write(self, address, data):
        if address == CONTROL:
            if data & SOFT_RESET:
                raise ValueError("soft reset is not part of a generated case")
            if data & COMMIT:
                self.pending = True
        elif address in SHADOW_WIDTHS:
            self.shadow[address] = field(data, SHADOW_WIDTHS[address])
            self.pending = False

    def frame_start(self):
        """Copy at a walker frame start; returns the set that renders the frame."""
        if self.pending:
            self.active = dict(self.shadow)
            self.pending = False
        return decode(self.active)


def decode(registers):
    """Register values to the lane configuration of model/lane.py."""
    faces = []
    for face in range(FACES):
        words = [registers[face_address(face, index)] for index in range(9)]
        values = [signed(word, 26) for word in words[:3]] + [signed(word, 16) for word in words[3:]]
        faces.append({"origin": tuple(values[0:3]), "column_step": tuple(values[3:6]),
                      "row_step": tuple(values[6:9])})
    centre = registers[CENTRE]
    k12 = registers[K12]
    k34 = registers[K34]
    limit = registers[LIMIT]
    return {
        "faces": faces,
        "cx": centre & 0xFFFF,
        "cy": centre >> 16,
        "k": (signed(k12, 16), signed(k12 >> 16, 16), signed(k34, 16), signed(k34 >> 16, 16)),
        "r_max": limit & 0xFFFF,
        "padding": (limit >> 16) & 0xFF,
        "order": registers[ORDER],
    }


def configuration_key(configuration):
    """Hashable form of a decoded set, for reusing mappings across cameras."""
    faces = tuple((face["origin"], face["column_step"], face["row_step"])
                  for face in configuration["faces"])
    return (faces, configuration["cx"], configuration["cy"], configuration["k"],
            configuration["r_max"])
