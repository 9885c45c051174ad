from dataclasses import dataclass, field

from .cell import TAG_BYTES

OP_READ = 0x01
OP_WRITE = 0x02
ST_READ_OK = 0x81
ST_WRITE_OK = 0x82
ST_ERROR = 0xC0

ID_VALUE = 0x5341_5202
MAX_COMMANDS = 8

COUNTER_NAMES = [
    "data_packets_in", "config_packets_in", "cells_queued", "packets_queued", "oversize",
    "cut_short", "discarded_packets", "dropped_beats", "tx_bad_context", "tx_disabled",
    "cells_sent", "cells_received", "runts", "bad_crc", "rx_bad_context", "malformed",
    "unexpected", "restarts", "gaps", "timeouts", "no_slot", "aborts", "released",
    "rx_disabled", "packets_out", "config_responses", "config_errors", "rx_slots_freed",
]


@dataclass
class Registers:
    contexts: int = 16
    control: int = 0x0000_00F3
    timeout: int = 64
    discard_limit: int = 1024
    xoff: int = 0
    discarding: int = 0
    tx_free: int = 256
    rx_free: int = 256
    admission_drops: int = 0
    plane: list = None
    status: list = None
    counters: dict = field(default_factory=dict)

    def __post_init__(self):
        if self.plane is None:
            self.plane = [context % 4 for context in range(self.contexts)]
        if self.status is None:
            self.status = [(0, 0)] * self.contexts

    def read(self, address):
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0004:
            return self.control
        if address == 0x0008:
            return self.timeout
        if address == 0x000C:
            return self.discard_limit
        if address == 0x0010:
            return (self.xoff & 0xF) | ((self.discarding & 0xF) << 4)
        if address == 0x0014:
            return (self.tx_free & 0x1FF) | ((self.rx_free & 0x1FF) << 16)
        if address == 0x0018:
            return self.admission_drops & 0xFFFF_FFFF
        if 0x0100 <= address < 0x0100 + 4 * self.contexts:
            return self.plane[(address - 0x0100) // 4]
        if 0x0200 <= address < 0x0200 + 4 * self.contexts:
            state, expected = self.status[(address - 0x0200) // 4]
            return (state & 0x3) | ((expected & 0xFFF) << 16)
        if 0x0400 <= address < 0x0400 + 4 * len(COUNTER_NAMES):
            return self.counters.get(COUNTER_NAMES[(address - 0x0400) // 4], 0) & 0xFFFF_FFFF
        return None

    def write(self, address, value):
        """True when the register exists and is writable."""
        if address == 0x0004:
            self.control = value & 0xF3
        elif address == 0x0008:
            self.timeout = value & 0xFF
        elif address == 0x000C:
            self.discard_limit = value & 0xFFFF
        elif 0x0100 <= address < 0x0100 + 4 * self.contexts:
            self.plane[(address - 0x0100) // 4] = value & 0x3
        else:
            return False
        return True


def command(address, opcode, data=0):
    value = (address & 0xFFFF) | ((opcode & 0xFF) << 16) | ((data & 0xFFFF_FFFF) << 32)
    return value.to_bytes(8, "little")


def parse_response(packet):
    """(address, status, data) per response of a configuration response packet."""
    responses = []
    for offset in range(TAG_BYTES, len(packet), 8):
        value = int.from_bytes(packet[offset:offset + 8], "little")
        responses.append((value & 0xFFFF, (value >> 16) & 0xFF, (value >> 32) & 0xFFFF_FFFF))
    return responses


def execute(registers, packet):
    """Response packet for one configuration packet, and whether it counts as an error."""
    body = packet[TAG_BYTES:]
    complete = len(body) // 8
    error = complete > MAX_COMMANDS or len(body) % 8 != 0
    response = bytearray(packet[:TAG_BYTES])
    response[0] |= 1

    for index in range(min(complete, MAX_COMMANDS)):
        value = int.from_bytes(body[8 * index:8 * index + 8], "little")
        address = value & 0xFFFF
        opcode = (value >> 16) & 0xFF
        data = (value >> 32) & 0xFFFF_FFFF
        status = ST_ERROR
        result = 0
        if address & 0x3:
            pass
        elif opcode == OP_READ:
            read = registers.read(address)
            if read is not None:
                status = ST_READ_OK
                result = read
        elif opcode == OP_WRITE:
            if registers.write(address, data):
                status = ST_WRITE_OK
                result = data
        response += ((address & 0xFFFF) | (status << 16) | (result << 32)).to_bytes(8, "little")

    if error:
        registers.counters["config_errors"] = registers.counters.get("config_errors", 0) + 1
    registers.counters["config_responses"] = registers.counters.get("config_responses", 0) + 1
    return bytes(response), error
