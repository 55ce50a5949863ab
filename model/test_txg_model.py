#!/usr/bin/env python3
# Reference model checks on hand-worked examples

import json
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import txg_model as model

ROOT = Path(__file__).resolve().parent.parent


def identity_engine(size=4, base=0x1000):
    engine = model.Engine()
    for page in range(16):
        engine.iommu.stage1[(1, page)] = page + 0x100
        engine.iommu.stage2[(2, page + 0x100)] = page + 0x200
    engine.configure(0, base, size, 1, 2)
    return engine


def host(iova):
    return iova + 0x200000


def put_descriptor(engine, iova, addr, length, buffer_id, flags):
    engine.memory.write(host(iova), model.pack_descriptor(addr, length, buffer_id, flags))


def test_fnv1a_vectors():
    assert model.fnv1a(b"") == 0x811C9DC5
    assert model.fnv1a(b"a") == 0xE40C292C
    assert model.fnv1a(b"foobar") == 0xBF9CF968


def test_availability():
    assert model.available(0x0080, 1)
    assert not model.available(0x8080, 1)
    assert not model.available(0x0000, 1)
    assert model.available(0x8000, 0)
    assert not model.available(0x0000, 0)
    assert not model.available(0x8080, 0)


def test_single_buffer_and_used_descriptor():
    engine = identity_engine()
    engine.memory.write(host(0x2003), bytes([1, 2, 3, 4, 5]))
    put_descriptor(engine, 0x1000, 0x2003, 5, 0x1234, 0x0080)
    engine.doorbell(0)
    engine.complete()
    assert engine.packets == [(0, bytes([1, 2, 3, 4, 5]), False, [(host(0x2003), 5)])]
    assert engine.used == [(0, 0, 0x1234, 1)]

    # Address 0, length 0, ID 0x1234, flags AVAIL and USED
    expected = bytes(12) + bytes([0x34, 0x12, 0x80, 0x80])
    assert engine.memory.read(host(0x1000), 16) == expected
    assert engine.queues[0].index == 1
    assert engine.queues[0].wrap == 1


def test_chain_across_ring_end():
    # Ring of two, head at index 1 in lap 1, continuation at index 0 in lap 0
    engine = identity_engine(size=2)
    queue = engine.queues[0]
    queue.index = 1
    engine.memory.write(host(0x3000), b"abc")
    engine.memory.write(host(0x3100), b"de")
    put_descriptor(engine, 0x1000, 0x3100, 2, 0x0007, 0x8000)
    put_descriptor(engine, 0x1010, 0x3000, 3, 0x0099, 0x0081)
    engine.doorbell(0)
    engine.complete()
    assert [packet[1] for packet in engine.packets] == [b"abcde"]
    assert engine.used == [(0, 1, 0x0007, 1)]
    assert (queue.index, queue.wrap) == (1, 0)


def test_indirect_table_counts_as_one_slot():
    engine = identity_engine(size=4)
    engine.memory.write(host(0x5000), b"xy")
    engine.memory.write(host(0x5010), b"z")
    table = model.pack_descriptor(0x5000, 2, 0, 0) + model.pack_descriptor(0x5010, 1, 0, 1)
    engine.memory.write(host(0x4000), table)
    put_descriptor(engine, 0x1000, 0x4000, 32, 0x0042, 0x0080 | model.FLAG_INDIRECT)
    engine.doorbell(0)
    engine.complete()
    assert engine.packets[0][1] == b"xyz"
    assert engine.used == [(0, 0, 0x0042, 1)]
    assert engine.queues[0].index == 1


def test_read_error_ends_packet_and_keeps_queue():
    engine = identity_engine()
    engine.memory.write(host(0x6000), bytes(range(64)))
    engine.memory.read_errors.add(host(0x6020))
    put_descriptor(engine, 0x1000, 0x6010, 40, 0x0003, 0x0080)
    engine.doorbell(0)
    engine.complete()
    number, data, error, extents = engine.packets[0]
    assert error
    assert data == bytes(range(16, 32))
    assert extents == [(host(0x6010), 16)]
    assert engine.used == [(0, 0, 0x0003, 1)]
    assert engine.queues[0].enabled


def test_unavailable_continuation_aborts_chain():
    engine = identity_engine()
    put_descriptor(engine, 0x1000, 0x7000, 0, 0x0001, 0x0081)
    put_descriptor(engine, 0x1010, 0x7000, 0, 0x0002, 0x8000)
    engine.doorbell(0)
    engine.complete()
    assert [packet[2] for packet in engine.packets] == [True]
    assert engine.used == []
    assert not engine.queues[0].enabled
    assert engine.errors[-1] == (0, "cause 2", 0x1010)


def test_beat_encoding():
    engine = model.Engine()
    engine.memory.write(0x40, bytes([0x01]) + bytes(30) + bytes([0xFE]))
    word = engine.memory.beats[0x40]
    text = word[::-1].hex()
    assert text.endswith("01") and text.startswith("fe") and len(text) == 64


def test_bad_input_is_rejected():
    # A translation that the IOMMU model cannot answer must stop the generator
    engine = identity_engine()
    put_descriptor(engine, 0x1000, 0x0100_0000, 8, 0x0001, 0x0080)
    try:
        engine.doorbell(0)
    except model.CaseError:
        return
    raise AssertionError("unmapped buffer accepted")


def test_overlapping_buffers_are_rejected():
    description = json.loads((ROOT / "tests/cases/basic.json").read_text())
    description["phases"][0]["post"][0]["chain"][0]["addr"] = "0x1_0000_0000"
    try:
        model.CaseBuilder(description, "overlap").build()
    except model.CaseError:
        return
    raise AssertionError("buffer over a ring accepted")


def test_basic_covers_every_alignment():
    description = json.loads((ROOT / "tests/cases/basic.json").read_text())
    offsets = set()
    for phase in description["phases"]:
        for item in phase["post"]:
            specs = item.get("chain", []) + item.get("indirect", {}).get("buffers", [])
            offsets.update(model.number(spec["addr"]) % 32 for spec in specs
                           if model.number(spec["len"]) > 0)
    assert offsets == set(range(32)), sorted(set(range(32)) - offsets)


def test_check_fails_on_edited_case():
    with tempfile.TemporaryDirectory() as folder:
        case = Path(folder) / "basic.json"
        case.write_text((ROOT / "tests/cases/basic.json").read_text())
        script = str(ROOT / "model/txg_model.py")
        subprocess.run([sys.executable, script, "generate", str(case)], check=True,
                       capture_output=True)
        good = subprocess.run([sys.executable, script, "check", str(case)], capture_output=True)
        assert good.returncode == 0
        target = case.with_suffix(".case")
        target.write_text(target.read_text().replace("used 0 0 11 1", "used 0 0 11 0"))
        bad = subprocess.run([sys.executable, script, "check", str(case)], capture_output=True)
        assert bad.returncode != 0


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"ok {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
