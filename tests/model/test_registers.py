import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import geometry
import registers


def loaded(spec):
    state = {address: 0 for address in registers.SHADOW_WIDTHS}
    state.update(dict(geometry.shadow_writes(spec)))
    return registers.decode(state)


def test_reference_values():
    writes = dict(geometry.shadow_writes({}))
    assert writes[registers.CENTRE] == (15328 << 16) | 20448
    assert writes[registers.K12] == 19557
    assert writes[registers.K34] == 0
    assert writes[registers.LIMIT] == (16 << 16) | 15360
    assert writes[registers.ORDER] == 0
    front = [writes[registers.face_address(0, index)] for index in range(9)]
    assert [registers.signed(word, 26 if index < 3 else 16) for index, word in enumerate(front)] == \
        [-2678784, -2678784, 2621440, 16384, 0, 0, 0, 16384, 0]
    right = loaded({})["faces"][4]
    assert right == {"origin": (2621440, -2678784, 2678784), "column_step": (0, 0, -16384),
                     "row_step": (0, 16384, 0)}


def test_roll_turns_about_the_axis():
    faces = loaded({"roll": 90.0})["faces"]
    assert faces[0]["column_step"] == (0, 16384, 0)
    assert faces[0]["row_step"] == (-16384, 0, 0)
    assert faces[0]["origin"][2] == 2621440


def test_fields_are_masked_and_sign_extended():
    writes = dict(geometry.shadow_writes({"roll": 5.0}))
    for address, data in writes.items():
        assert data >> registers.SHADOW_WIDTHS[address] == 0
    config = loaded({"roll": 5.0})
    assert config["faces"][0]["origin"][0] < 0


def test_commit_copies_at_frame_start():
    regs = registers.PartitionRegisters()
    for address, data in geometry.shadow_writes({}):
        regs.write(address, data)
    assert regs.frame_start()["k"] == (0, 0, 0, 0)
    regs.write(registers.CONTROL, registers.COMMIT)
    assert regs.pending
    assert regs.frame_start() == loaded({})
    assert not regs.pending


def test_shadow_write_cancels_commit():
    regs = registers.PartitionRegisters()
    regs.write(registers.K12, 100)
    regs.write(registers.CONTROL, registers.COMMIT)
    regs.write(registers.K34, 5)
    assert not regs.pending
    assert regs.frame_start()["k"] == (0, 0, 0, 0)
    regs.write(registers.CONTROL, registers.COMMIT)
    assert regs.frame_start()["k"] == (100, 0, 5, 0)


def test_control_and_status_are_not_shadowed():
    regs = registers.PartitionRegisters()
    regs.write(registers.CONTROL, registers.COMMIT)
    regs.write(registers.STATUS, 0xFFFFFFFF)
    regs.write(registers.ERRORS, 0xFFFFFFFF)
    assert regs.pending


def test_addresses():
    assert registers.partition_address(0, registers.CENTRE) == 0x104
    assert registers.partition_address(3, registers.face_address(4, 8)) == 0x458
