"""Reference model of Boleite-RTU translations, the agent's page table and the agent's messages."""

MASK64 = (1 << 64) - 1

# request word
REQ_OFFSET_LSB = 0
REQ_VPN_LSB = 12
REQ_CONTEXT_LSB = 57
REQ_WRITE_BIT = 73
REQ_TAG_LSB = 74

# translated word
XL_PPN_LSB = 12
XL_STATUS_LSB = 52
XL_OK = 0
XL_FAULT = 1
XL_RETRY_LIMIT = 2
XL_PERMISSION = 3

PERM_READ_BIT = 0
PERM_WRITE_BIT = 1

# fabric messages
OP_MISS = 0x1
OP_SHOOTDOWN_ACK = 0x2
OP_JOIN = 0x3
OP_FILL = 0x8
OP_NACK = 0x9
OP_SHOOTDOWN = 0xA
OP_JOIN_ACK = 0xB

# page classes by the top nibble of the context
CLASS_FAULT = 0xF
CLASS_NACK = 0xE
CLASS_SILENT = 0xD

POISON_PPN = 0xBAD0DDBAD

# configuration registers, byte addresses
REG_ID = 0x000
REG_CONTROL = 0x004
REG_TIMEOUT = 0x008
REG_RETRY = 0x00C
REG_STATUS = 0x010
REG_HIT_COUNT = 0x014
REG_SHOOTDOWN_COUNT = 0x034
REG_CAPABILITY = 0x038
REG_TX_PARITY_COUNT = 0x03C

ID_VALUE = 0x52545501
COUNTER_MASK = (1 << 32) - 1

# release 1.1 adds TX_PARITY_COUNT, which release 1.0 answered with ERROR, and release 1.2
# refuses writes to the read-only registers
RELEASE = (1, 2)
READ_ONLY = (REG_ID, REG_STATUS, REG_CAPABILITY)


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def put(word, lsb, width, value):
    mask = ((1 << width) - 1) << lsb
    return (word & ~mask) | ((value << lsb) & mask)


def mix(value):
    x = value & MASK64
    x ^= x >> 31
    x = (x * 0x7FB5D329728EA185) & MASK64
    x ^= x >> 27
    x = (x * 0x81DADEF4BC2DD44D) & MASK64
    x ^= x >> 33
    return x


def page_hash(context, vpn, version):
    key = (vpn & ((1 << 45) - 1)) ^ ((context & 0xFFFF) << 45)
    return mix(key ^ mix((0x9E3779B97F4A7C15 + version) & MASK64))


def page_ppn(context, vpn, version):
    ppn = page_hash(context, vpn, version) & ((1 << 40) - 1)
    if ppn in (0, POISON_PPN):
        ppn = 1
    return ppn


def page_perm(context, vpn, version):
    draw = page_hash(context, vpn, version) >> 56
    if draw < 224:
        return 0b11
    if draw < 240:
        return 0b01
    if draw < 252:
        return 0b10
    return 0b00


def page_class(context):
    return (context >> 12) & 0xF


def set_hash(context, vpn):
    index = (vpn >> 1) ^ (vpn >> 9) ^ (vpn >> 17) ^ context ^ (context >> 8)
    return ((index & 0xFF) << 1) | ((vpn ^ context) & 1)


def bank_of(context, vpn):
    return set_hash(context, vpn) & 1


def request_word(tag, write, context, vpn, offset):
    word = 0
    word = put(word, REQ_TAG_LSB, 54, tag)
    word = put(word, REQ_WRITE_BIT, 1, write)
    word = put(word, REQ_CONTEXT_LSB, 16, context)
    word = put(word, REQ_VPN_LSB, 45, vpn)
    word = put(word, REQ_OFFSET_LSB, 12, offset)
    return word


def make_translated(request, ppn, perm, status):
    """The translated word for a request, as the block builds it from a fill or a cache hit."""
    if status == XL_OK:
        needed = PERM_WRITE_BIT if field(request, REQ_WRITE_BIT, 1) else PERM_READ_BIT
        if not (perm >> needed) & 1:
            status = XL_PERMISSION
    word = put(request, 12, 45, 0)
    if status == XL_OK:
        word = put(word, XL_PPN_LSB, 40, ppn)
    return put(word, XL_STATUS_LSB, 2, status)


def translate(request, version=0):
    """The translated word that the agent's page table gives a request at one version of its page."""
    context = field(request, REQ_CONTEXT_LSB, 16)
    vpn = field(request, REQ_VPN_LSB, 45)
    page = page_class(context)
    if page == CLASS_FAULT:
        return make_translated(request, 0, 0, XL_FAULT)
    if page in (CLASS_NACK, CLASS_SILENT):
        return make_translated(request, 0, 0, XL_RETRY_LIMIT)
    return make_translated(request, page_ppn(context, vpn, version), page_perm(context, vpn, version), XL_OK)


def fill_word(entry, attempt, epoch, status, ppn, perm):
    word = OP_FILL << 124
    word = put(word, 118, 6, entry)
    word = put(word, 114, 4, attempt)
    word = put(word, 106, 8, epoch)
    word = put(word, 104, 2, status)
    word = put(word, 64, 40, ppn)
    return put(word, 62, 2, perm)


def nack_word(entry, attempt, epoch):
    word = OP_NACK << 124
    word = put(word, 118, 6, entry)
    word = put(word, 114, 4, attempt)
    return put(word, 106, 8, epoch)


def shootdown_word(identifier, scope, epoch, context, vpn):
    word = OP_SHOOTDOWN << 124
    word = put(word, 116, 8, identifier)
    word = put(word, 114, 2, scope)
    word = put(word, 106, 8, epoch)
    word = put(word, 90, 16, context)
    return put(word, 45, 45, vpn)


def join_ack_word(join, epoch):
    word = put(OP_JOIN_ACK << 124, 116, 8, join)
    return put(word, 106, 8, epoch)


def map_end(release=RELEASE):
    return REG_TX_PARITY_COUNT if release >= (1, 1) else REG_CAPABILITY


def register_okay(address, size=2, release=RELEASE, write=False):
    """True where a transfer outside a core reset gets OKAY: a word, aligned, inside the map, and from
    release 1.2 on not a write to a read-only register."""
    if write and release >= (1, 2) and address in READ_ONLY:
        return False
    return size == 2 and address % 4 == 0 and address <= map_end(release)


def counter_addresses(release=RELEASE):
    counters = list(range(REG_HIT_COUNT, REG_SHOOTDOWN_COUNT + 4, 4))
    if release >= (1, 1):
        counters.append(REG_TX_PARITY_COUNT)
    return counters


def reset_value(address, release=RELEASE):
    defaults = {REG_ID: ID_VALUE, REG_CONTROL: 0, REG_TIMEOUT: 4096, REG_RETRY: 0x2004}
    if address in defaults:
        return defaults[address]
    if address in counter_addresses(release):
        return 0
    raise ValueError(f"no fixed reset value at 0x{address:03x}")


class EventCounter:
    """One 32-bit event counter: it wraps, and a write of any value keeps only the events of its own cycle."""

    def __init__(self):
        self.value = 0

    def count(self, events):
        self.value = (self.value + events) & COUNTER_MASK

    def write(self, events_in_cycle=0):
        self.value = events_in_cycle & COUNTER_MASK

    def core_reset(self):
        self.value = 0


class TxParityCounter(EventCounter):
    """TX_PARITY_COUNT: words taken at the fabric port whose transmit parity check failed.

    rst_core_n clears it, and failures that arrive while the core side holds are lost.
    rst_fab_n keeps it, with every failure delivered before the fabric reset.
    """

    def __init__(self):
        super().__init__()
        self.holding = False

    def arrive(self, events):
        if not self.holding:
            self.count(events)

    def core_reset(self):
        super().core_reset()
        self.holding = True

    def fabric_reset(self):
        self.holding = True

    def joined(self):
        self.holding = False
