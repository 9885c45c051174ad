from sar_model.cell import make_tag
from sar_model.config import (ID_VALUE, OP_READ, OP_WRITE, ST_ERROR, ST_READ_OK, ST_WRITE_OK,
                              Registers, command, execute, parse_response)


def request(*commands):
    return make_tag(0x321, 4, config=True) + b"".join(commands)


def test_reset_values_and_id():
    registers = Registers()
    response, error = execute(registers, request(command(0x0, OP_READ), command(0x4, OP_READ),
                                                 command(0x8, OP_READ), command(0xC, OP_READ),
                                                 command(0x104, OP_READ), command(0x11C, OP_READ)))
    assert not error
    assert response[:8] == request()[:8]
    assert [entry[2] for entry in parse_response(response)] == [ID_VALUE, 0xF3, 64, 1024, 1, 3]
    assert all(entry[1] == ST_READ_OK for entry in parse_response(response))


def test_identification_is_revision_1_1():
    registers = Registers()
    response, _ = execute(registers, request(command(0x0, OP_READ)))
    assert ID_VALUE == 0x5341_5202
    assert parse_response(response) == [(0x0, ST_READ_OK, 0x5341_5202)]


def test_xoff_and_discard_bits():
    registers = Registers()
    response, _ = execute(registers, request(command(0x10, OP_READ)))
    assert parse_response(response)[0][2] == 0
    registers.xoff = 0xA
    registers.discarding = 0x5
    response, _ = execute(registers, request(command(0x10, OP_READ)))
    assert parse_response(response)[0][2] == 0x5A
    registers.xoff = 0x1F
    registers.discarding = 0x3F
    response, _ = execute(registers, request(command(0x10, OP_READ), command(0x10, OP_WRITE, 0xF0)))
    assert parse_response(response) == [(0x10, ST_READ_OK, 0xFF), (0x10, ST_ERROR, 0)]


def test_write_then_read():
    registers = Registers()
    response, _ = execute(registers, request(command(0x8, OP_WRITE, 200), command(0x8, OP_READ)))
    assert parse_response(response) == [(0x8, ST_WRITE_OK, 200), (0x8, ST_READ_OK, 200)]


def test_errors():
    registers = Registers(contexts=32)
    response, error = execute(registers, request(command(0x0, OP_WRITE, 1), command(0x1C, OP_READ),
                                                 command(0x4, 0x07), command(0x180, OP_READ)))
    assert not error
    assert [entry[1] for entry in parse_response(response)] == [ST_ERROR] * 4
    assert all(entry[2] == 0 for entry in parse_response(response))


def test_counters_and_status():
    registers = Registers()
    registers.counters["gaps"] = 7
    registers.status[5] = (1, 0x123)
    response, _ = execute(registers, request(command(0x400 + 4 * 18, OP_READ), command(0x214, OP_READ)))
    assert [entry[2] for entry in parse_response(response)] == [7, 0x0123_0001]


def test_ninth_command_and_partial_command_count_as_error():
    registers = Registers()
    response, error = execute(registers, request(*[command(0x0, OP_READ)] * 9))
    assert error and len(parse_response(response)) == 8
    response, error = execute(registers, request(command(0x0, OP_READ)) + b"\1\2\3")
    assert error and len(parse_response(response)) == 1
    assert registers.counters["config_errors"] == 2
