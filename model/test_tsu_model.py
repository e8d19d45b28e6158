import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tsu_model as m


def address(sb, page, line):
    return (sb << 19) | (page << 8) | line


def flash(commands):
    return [m.decode_flash(word) for kind, word in commands if kind == "flash"]


def dram_opcodes(commands):
    return [word >> 44 for kind, word in commands if kind == "dram"]


def outstanding(model):
    tags = {m.command_id(m.CLASS_TRACKER, index): tag for index, (_, _, tag) in model.tracker.items()}
    for index, entry in model.relocations.items():
        tags[m.command_id(m.CLASS_RELOC, index)] = entry.new if entry.state == m.COPYING else 0
    for index in model.fills:
        tags[m.command_id(m.CLASS_FILL, index)] = 0
    return tags


def complete(model, word):
    decoded = m.decode_flash(word)
    command_id = decoded["aux"] & 0xFF
    return model.complete(m.completion(command_id, 0, decoded["tag"]), outstanding(model))


def test_formats():
    word = m.flash_command(m.READ, m.command_id(0, 5), 0x1234, 4097, 2047, 255)
    decoded = m.decode_flash(word)
    assert decoded["parity_ok"] and decoded["completion"] == 1
    assert (decoded["opcode"], decoded["aux"], decoded["tag"], decoded["phys"], decoded["page"], decoded["line"]) == \
        (m.READ, 5, 0x1234, 4097, 2047, 255)
    assert m.decode_flash(m.flash_command(m.PROGRAM, 0, 1, 2, 3, 4))["completion"] == 0
    assert m.parity(m.dram_command(m.DRAM_FILL, 3, 100, 0, 1023), 46) == 0
    assert m.parity(m.completion(0x41, 0, 6000), 32) == 0
    assert m.decode_flash(word ^ (1 << 40))["parity_ok"] is False


def test_read_miss_counts_and_hit_does_not():
    model = m.TsuModel()
    commands = model.request(address(7, 3, 9), 11, 0)
    (read,) = flash(commands)
    assert read["opcode"] == m.READ and read["phys"] == 7 and read["aux"] >> 6 == m.CLASS_TRACKER
    assert model.counts[7] == 1
    model.directory[3][2] = address(7, 3, 9) >> 16
    commands = model.request(address(7, 3, 10), 12, 0)
    assert dram_opcodes(commands) == [m.DRAM_READ] and model.counts[7] == 1
    assert (commands[0][1] >> 19) & 0x7FF == 3 * 8 + 2


def test_write_hit_goes_to_both_tiers():
    model = m.TsuModel()
    model.directory[3][1] = address(7, 3, 0) >> 16
    commands = model.request(address(7, 3, 1), 5, 1)
    assert dram_opcodes(commands) == [m.DRAM_WRITE]
    assert [c["opcode"] for c in flash(commands)] == [m.PROGRAM]


def test_reserved_opcode_produces_nothing():
    model = m.TsuModel()
    assert model.request(address(1, 1, 1), 1, 5) == []
    assert model.statistics["RESERVED_OPCODES"] == 1 and model.statistics["ACCEPTED"] == 1


def test_write_after_read_is_held_until_completion():
    model = m.TsuModel()
    (read,) = flash(model.request(address(9, 4, 0), 1, 0))
    assert model.request(address(9, 4, 7), 2, 1) == []
    assert model.request(address(9, 4, 8), 3, 0) == [], "a later request joins the held page"
    assert model.statistics["HOLDS"] == 2
    released = complete(model, m.flash_command(m.READ, read["aux"], 1, 9, 4, 0))
    assert [c["opcode"] for c in flash(released)] == [m.PROGRAM, m.READ]


def test_unknown_completion_changes_nothing():
    model = m.TsuModel()
    (read,) = flash(model.request(address(9, 4, 0), 1, 0))
    model.request(address(9, 4, 7), 2, 1)
    bad_echo = m.completion(read["aux"] & 0xFF, 0, 99)
    assert model.complete(bad_echo, outstanding(model)) == []
    assert model.complete(m.completion(read["aux"] & 0xFF, 0, 1) ^ 1, outstanding(model)) == []
    assert model.statistics["UNKNOWN_CPL"] == 2 and len(model.hold) == 1


def test_three_reads_crossing_disturb_queue_one_relocation():
    model = m.TsuModel(disturb_threshold=3)
    for page in range(5):
        model.request(address(20, page, 0), page, 0)
    assert len(model.relocations) == 1


def test_relocation_routing_by_pointer():
    model = m.TsuModel(disturb_threshold=1)
    model.spares.append(5000)
    model.request(address(30, 9, 0), 1, 0)
    copy = m.decode_flash(model.engine())
    assert copy["opcode"] == m.COPY and copy["phys"] == 30 and copy["tag"] == 5000 and copy["page"] == 0
    assert model.request(address(30, 0, 1), 2, 1) == [], "write at the pointer waits for the copy"
    released = complete(model, model_copy(copy))
    (write,) = flash(released)
    assert write["opcode"] == m.PROGRAM_BOTH and write["phys"] == 5000 and write["aux"] == 30
    (read,) = flash(model.request(address(30, 0, 2), 3, 0))
    assert read["phys"] == 5000
    (read,) = flash(model.request(address(30, 5, 2), 4, 0))
    assert read["phys"] == 30
    (write,) = flash(model.request(address(30, 6, 3), 5, 1))
    assert write["opcode"] == m.PROGRAM and write["phys"] == 30


def test_write_at_pointer_after_copy_error_goes_to_old():
    model = m.TsuModel(disturb_threshold=1)
    model.spares.append(5001)
    model.request(address(32, 9, 0), 1, 0)
    copy = m.decode_flash(model.engine())
    failed = m.completion(copy["aux"] & 0xFF, 3, copy["tag"])
    assert model.complete(failed, outstanding(model)) == []
    assert model.relocations[0].ptr == 0 and model.statistics["ERROR_CPL"] == 1
    (write,) = flash(model.request(address(32, 0, 4), 2, 1))
    assert write["opcode"] == m.PROGRAM and write["phys"] == 32
    again = m.decode_flash(model.engine())
    assert again["opcode"] == m.COPY and again["page"] == 0


def model_copy(copy):
    return m.flash_command(m.COPY, copy["aux"], copy["tag"], copy["phys"], copy["page"], 0)


def test_commit_acknowledge_and_erase():
    model = m.TsuModel(disturb_threshold=1)
    model.spares.append(6000)
    model.request(address(31, 1, 0), 1, 0)
    tracker_read = m.flash_command(m.READ, m.command_id(0, 0), 1, 31, 1, 0)
    for page in range(m.PAGES):
        copy = m.decode_flash(model.engine())
        assert copy["page"] == page
        complete(model, model_copy(copy))
    assert model.remap[31] == 6000 and model.counts[31] == 0
    (write,) = flash(model.request(address(31, 2, 0), 2, 1))
    assert write["opcode"] == m.PROGRAM_BOTH, "before the acknowledgement old stays complete"
    assert model.acknowledge_commit() == (31, 6000)
    assert model.engine() is None, "erase waits for the tracker read of old"
    complete(model, tracker_read)
    erase = m.decode_flash(model.engine())
    assert erase["opcode"] == m.ERASE and erase["phys"] == 31
    (write,) = flash(model.request(address(31, 2, 0), 3, 1))
    assert write["opcode"] == m.PROGRAM and write["phys"] == 6000
    complete(model, m.flash_command(m.ERASE, erase["aux"], 0, 31, 0, 0))
    assert list(model.retired) == [(31, False)] and not model.relocations


def test_fill_installs_and_write_cancels():
    model = m.TsuModel(promote_threshold=2)
    model.request(address(40, 1, 0), 1, 0)
    model.request(address(40, 2, 0), 2, 0)
    fill = m.decode_flash(model.engine())
    assert fill["opcode"] == m.FILL_READ and fill["page"] == 2
    installed = complete(model, m.flash_command(m.FILL_READ, fill["aux"], 0, 40, 2, 0))
    assert dram_opcodes(installed) == [m.DRAM_FILL]
    assert dram_opcodes(model.request(address(40, 2, 5), 3, 0)) == [m.DRAM_READ]
    (read,) = flash(model.request(address(40, 3, 0), 4, 0))
    fill = m.decode_flash(model.engine())
    complete(model, m.flash_command(m.READ, read["aux"], 4, 40, 3, 0))
    model.request(address(40, 3, 7), 5, 1)
    cancelled = complete(model, m.flash_command(m.FILL_READ, fill["aux"], 0, 40, 3, 0))
    assert cancelled == [] and model.statistics["FILLS_CANCELLED"] == 1
    assert model.lookup(address(40, 3, 7)) is None


def test_no_fill_for_relocating_superblock():
    model = m.TsuModel(disturb_threshold=1, promote_threshold=1)
    model.request(address(50, 1, 0), 1, 0)
    assert len(model.relocations) == 1 and not model.fills


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} model tests passed")
