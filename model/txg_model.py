#!/usr/bin/env python3
# TXG transaction-level reference model and case generator

import argparse
import difflib
import json
import random
import sys
from pathlib import Path

PAGE = 4096
BEAT = 32
DESCRIPTOR = 16

FLAG_NEXT = 1 << 0
FLAG_INDIRECT = 1 << 2
FLAG_AVAIL = 1 << 7
FLAG_USED = 1 << 15

FNV_OFFSET = 0x811C9DC5
FNV_PRIME = 0x01000193

# ERROR_INFO causes
ERROR_DESC_READ = 1
ERROR_UNAVAILABLE = 2
ERROR_CHAIN_LENGTH = 3
ERROR_DESC_FAULT = 4
ERROR_USED_FAULT = 5
ERROR_FORMAT = 7


class CaseError(Exception):
    pass


class TranslationFault(Exception):
    def __init__(self, iova):
        super().__init__(f"translation fault at {iova:#x}")
        self.iova = iova


class ReadError(Exception):
    def __init__(self, address):
        super().__init__(f"read error at {address:#x}")
        self.address = address


def fnv1a(data):
    digest = FNV_OFFSET
    for byte in data:
        digest ^= byte
        digest = (digest * FNV_PRIME) & 0xFFFFFFFF
    return digest


def available(flags, wrap):
    avail = (flags & FLAG_AVAIL) != 0
    used = (flags & FLAG_USED) != 0
    return avail == bool(wrap) and used != bool(wrap)


def pack_descriptor(addr, length, buffer_id, flags):
    return (addr.to_bytes(8, "little") + length.to_bytes(4, "little")
            + buffer_id.to_bytes(2, "little") + flags.to_bytes(2, "little"))


def unpack_descriptor(raw):
    return {
        "addr": int.from_bytes(raw[0:8], "little"),
        "len": int.from_bytes(raw[8:12], "little"),
        "id": int.from_bytes(raw[12:14], "little"),
        "flags": int.from_bytes(raw[14:16], "little"),
    }


def ring_flags(wrap):
    return FLAG_AVAIL if wrap else FLAG_USED


class Memory:
    """Host-physical memory in 32-byte beats; unwritten beats read as zero."""

    def __init__(self):
        self.beats = {}
        self.read_errors = set()

    def read_beat(self, address):
        beat = address - address % BEAT
        if beat in self.read_errors:
            raise ReadError(beat)
        return self.beats.get(beat, bytes(BEAT))

    def read(self, address, length):
        data = bytearray()
        while length > 0:
            offset = address % BEAT
            take = min(length, BEAT - offset)
            data += self.read_beat(address)[offset:offset + take]
            address += take
            length -= take
        return bytes(data)

    def write(self, address, data):
        while data:
            beat = address - address % BEAT
            offset = address - beat
            take = min(len(data), BEAT - offset)
            word = bytearray(self.beats.get(beat, bytes(BEAT)))
            word[offset:offset + take] = data[:take]
            self.beats[beat] = bytes(word)
            address += take
            data = data[take:]


class Iommu:
    """Both translation stages as the IOMMU answers them; None is a fault."""

    def __init__(self):
        self.stage1 = {}
        self.stage2 = {}

    def translate(self, domain, vmid, iova):
        page = iova // PAGE
        key1 = (domain, page)
        if key1 not in self.stage1:
            raise CaseError(f"no stage-1 answer for domain {domain:#x} page {page:#x}")
        gpa_page = self.stage1[key1]
        if gpa_page is None:
            raise TranslationFault(iova)
        key2 = (vmid, gpa_page)
        if key2 not in self.stage2:
            raise CaseError(f"no stage-2 answer for vmid {vmid:#x} page {gpa_page:#x}")
        hpa_page = self.stage2[key2]
        if hpa_page is None:
            raise TranslationFault(iova)
        return hpa_page * PAGE + iova % PAGE


class Queue:
    def __init__(self, number, base, size, domain, vmid):
        if not 1 <= size <= 0x8000:
            raise CaseError(f"queue {number}: ring size {size} out of range")
        if base % DESCRIPTOR:
            raise CaseError(f"queue {number}: ring base {base:#x} not 16-byte aligned")
        self.number = number
        self.base = base
        self.size = size
        self.domain = domain
        self.vmid = vmid
        self.index = 0
        self.wrap = 1
        self.enabled = True


class ChainAbort(Exception):
    def __init__(self, cause, address):
        super().__init__(f"chain abort (cause {cause}) at {address:#x}")
        self.cause = cause
        self.address = address


class Engine:
    """Walks rings on doorbells and records what the ports must show."""

    def __init__(self):
        self.memory = Memory()
        self.iommu = Iommu()
        self.queues = {}
        self.packets = []
        self.used = []
        self.errors = []
        self.completions = []

    def configure(self, number, base, size, domain, vmid):
        self.queues[number] = Queue(number, base, size, domain, vmid)

    def guest_read(self, queue, iova, length):
        data = bytearray()
        while length > 0:
            take = min(length, PAGE - iova % PAGE)
            host = self.iommu.translate(queue.domain, queue.vmid, iova)
            data += self.memory.read(host, take)
            iova += take
            length -= take
        return bytes(data)

    def read_descriptor(self, queue, iova):
        try:
            return unpack_descriptor(self.guest_read(queue, iova, DESCRIPTOR))
        except TranslationFault:
            raise ChainAbort(ERROR_DESC_FAULT, iova)
        except ReadError:
            raise ChainAbort(ERROR_DESC_READ, iova)

    def read_table(self, queue, descriptor, buffers):
        table = descriptor["addr"]
        if descriptor["len"] == 0 or descriptor["len"] % DESCRIPTOR:
            raise ChainAbort(ERROR_FORMAT, table)
        for entry in range(descriptor["len"] // DESCRIPTOR):
            try:
                inner = self.read_descriptor(queue, table + entry * DESCRIPTOR)
            except ChainAbort as abort:
                raise ChainAbort(abort.cause, table)
            if inner["flags"] & FLAG_INDIRECT:
                raise ChainAbort(ERROR_FORMAT, table + entry * DESCRIPTOR)
            buffers.append((inner["addr"], inner["len"]))

    def walk_chain(self, queue):
        """Buffers, ring slots and last buffer ID of the chain at the avail index.

        Returns None when the head is not available. Raises ChainAbort with
        opened False when the head itself could not be read.
        """
        index = queue.index
        wrap = queue.wrap
        buffers = []
        slots = 0
        while True:
            slot_address = queue.base + DESCRIPTOR * index
            try:
                descriptor = self.read_descriptor(queue, slot_address)
            except ChainAbort as abort:
                abort.opened = slots > 0
                abort.buffers = buffers
                raise
            if not available(descriptor["flags"], wrap):
                if slots == 0:
                    return None
                abort = ChainAbort(ERROR_UNAVAILABLE, slot_address)
                abort.opened = True
                abort.buffers = buffers
                raise abort
            slots += 1
            flags = descriptor["flags"]
            try:
                if flags & FLAG_INDIRECT and flags & FLAG_NEXT:
                    raise ChainAbort(ERROR_FORMAT, slot_address)
                if flags & FLAG_INDIRECT:
                    self.read_table(queue, descriptor, buffers)
                else:
                    buffers.append((descriptor["addr"], descriptor["len"]))
                if flags & FLAG_NEXT and slots == queue.size:
                    raise ChainAbort(ERROR_CHAIN_LENGTH, slot_address)
            except ChainAbort as abort:
                abort.opened = True
                abort.buffers = buffers
                raise
            index += 1
            if index == queue.size:
                index = 0
                wrap ^= 1
            if not flags & FLAG_NEXT:
                return buffers, slots, descriptor["id"]

    def gather(self, queue, buffers):
        """Packet bytes, host extents and error flag; a fault or read error ends the packet."""
        data = bytearray()
        extents = []
        for address, length in buffers:
            while length > 0:
                take = min(length, PAGE - address % PAGE)
                try:
                    host = self.iommu.translate(queue.domain, queue.vmid, address)
                    data += self.memory.read(host, take)
                except TranslationFault:
                    self.errors.append((queue.number, "buffer fault", address))
                    return bytes(data), extents, True
                except ReadError as error:
                    ahead = max(0, error.address - host)
                    if ahead:
                        data += self.memory.read(host, ahead)
                        extents.append((host, ahead))
                    self.errors.append((queue.number, "buffer read", address))
                    return bytes(data), extents, True
                extents.append((host, take))
                address += take
                length -= take
        return bytes(data), extents, False

    def disable(self, queue, cause, address):
        queue.enabled = False
        self.errors.append((queue.number, f"cause {cause}", address))

    def doorbell(self, number):
        """Walk the queue until its next head is not available."""
        queue = self.queues.get(number)
        if queue is None:
            raise CaseError(f"doorbell for unconfigured queue {number}")
        while queue.enabled:
            head_index = queue.index
            head_wrap = queue.wrap
            try:
                chain = self.walk_chain(queue)
            except ChainAbort as abort:
                if abort.opened:
                    errors_before = len(self.errors)
                    data, extents, error = self.gather(queue, abort.buffers)
                    del self.errors[errors_before:]
                    self.packets.append((number, data, True, extents))
                self.disable(queue, abort.cause, abort.address)
                return
            if chain is None:
                return
            buffers, slots, last_id = chain
            data, extents, error = self.gather(queue, buffers)
            self.packets.append((number, data, error, extents))
            queue.index = (head_index + slots) % queue.size
            queue.wrap = head_wrap ^ ((head_index + slots) // queue.size)
            self.completions.append((queue, head_index, head_wrap, last_id))

    def complete(self):
        """Write the used descriptors of every packet sent so far."""
        for queue, index, wrap, buffer_id in self.completions:
            address = queue.base + DESCRIPTOR * index
            try:
                host = self.iommu.translate(queue.domain, queue.vmid, address)
            except TranslationFault:
                self.disable(queue, ERROR_USED_FAULT, address)
                continue
            flags = (FLAG_AVAIL | FLAG_USED) if wrap else 0
            self.memory.write(host, pack_descriptor(0, 0, buffer_id, flags))
            self.used.append((queue.number, index, buffer_id, wrap))
        self.completions = []


def number(value):
    if isinstance(value, int):
        return value
    return int(str(value).replace("_", ""), 0)


class Driver:
    """Posts chains into a queue's ring as a virtio driver does."""

    def __init__(self, queue):
        self.queue = queue
        self.index = 0
        self.wrap = 1
        self.in_flight = []

    def reserve(self, count):
        busy = sum(slots for head, slots in self.in_flight)
        if busy + count > self.queue.size:
            raise CaseError(f"queue {self.queue.number}: ring full, {busy} descriptors not yet used")
        self.in_flight.append((self.index, count))

    def reclaim(self, index):
        head, slots = self.in_flight.pop(0)
        if head != index:
            raise CaseError(f"queue {self.queue.number}: used index {index:#x}, expected {head:#x}")

    def slot(self):
        address = self.queue.base + DESCRIPTOR * self.index
        wrap = self.wrap
        self.index += 1
        if self.index == self.queue.size:
            self.index = 0
            self.wrap ^= 1
        return address, wrap


class CaseBuilder:
    """Turns a JSON case description into bench records and expectations."""

    def __init__(self, description, source):
        self.description = description
        self.source = source
        self.engine = Engine()
        self.random = random.Random(description.get("seed", 1))
        self.records = []
        self.drivers = {}
        self.stage1 = {}
        self.stage2 = {}
        self.regions = []
        self.written = {}
        self.claims = []

    def emit(self, *fields):
        self.records.append(" ".join(fields))

    def region_of(self, queue, iova):
        for region in self.regions:
            if (region["domain"] == queue.domain and region["iova"] <= iova
                    < region["iova"] + region["pages"] * PAGE):
                return region
        raise CaseError(f"queue {queue.number}: IOVA {iova:#x} lies in no region")

    def host_address(self, queue, iova):
        region = self.region_of(queue, iova)
        page, offset = divmod(iova - region["iova"], PAGE)
        return region["hpa"][page] + offset

    def add_regions(self):
        for item in self.description.get("regions", []):
            pages = number(item.get("pages", 1))
            region = {
                "domain": number(item["domain"]),
                "vmid": number(item["vmid"]),
                "iova": number(item["iova"]),
                "pages": pages,
            }
            for field in ("gpa", "hpa"):
                value = item[field]
                if isinstance(value, list):
                    addresses = [number(address) for address in value]
                else:
                    addresses = [number(value) + PAGE * page for page in range(pages)]
                if len(addresses) != pages:
                    raise CaseError(f"region at {region['iova']:#x}: {field} list is not {pages} pages")
                region[field] = addresses
            for address in [region["iova"]] + region["gpa"] + region["hpa"]:
                if address % PAGE:
                    raise CaseError(f"region address {address:#x} not page aligned")
            faults = {number(page) for page in item.get("fault1", [])}
            faults2 = {number(page) for page in item.get("fault2", [])}
            for page in range(pages):
                iova_page = region["iova"] // PAGE + page
                gpa_page = region["gpa"][page] // PAGE
                hpa_page = region["hpa"][page] // PAGE
                key1 = (region["domain"], iova_page)
                key2 = (region["vmid"], gpa_page)
                answer1 = None if page in faults else gpa_page
                answer2 = None if page in faults2 else hpa_page
                if self.stage1.get(key1, answer1) != answer1:
                    raise CaseError(f"conflicting stage-1 answers for page {iova_page:#x}")
                if self.stage2.get(key2, answer2) != answer2:
                    raise CaseError(f"conflicting stage-2 answers for page {gpa_page:#x}")
                self.stage1[key1] = answer1
                if answer1 is not None:
                    self.stage2[key2] = answer2
            self.regions.append(region)
        self.engine.iommu.stage1.update(self.stage1)
        self.engine.iommu.stage2.update(self.stage2)

        for (domain, page), answer in sorted(self.stage1.items()):
            if answer is None:
                self.emit("fault1", f"{domain:x}", f"{page:x}")
            else:
                self.emit("map1", f"{domain:x}", f"{page:x}", f"{answer:x}")
        for (vmid, page), answer in sorted(self.stage2.items()):
            if answer is None:
                self.emit("fault2", f"{vmid:x}", f"{page:x}")
            else:
                self.emit("map2", f"{vmid:x}", f"{page:x}", f"{answer:x}")

    def add_queues(self):
        for item in self.description["queues"]:
            queue_number = number(item["queue"])
            if not 0 <= queue_number < 64:
                raise CaseError(f"queue {queue_number} out of range")
            base = number(item["base"])
            size = number(item["size"])
            domain = number(item["domain"])
            vmid = number(item["vmid"])
            self.engine.configure(queue_number, base, size, domain, vmid)
            queue = self.engine.queues[queue_number]
            self.drivers[queue_number] = Driver(queue)
            self.emit("queue", f"{queue_number:x}", f"{base:x}", f"{size:x}",
                      f"{domain:x}", f"{vmid:x}")

            # Clear the ring so that the bench memory matches the model. A large
            # ring can be cleared only as far as the case will fetch.
            self.claim(queue, base, DESCRIPTOR * size, "ring")
            for slot in range(min(size, number(item.get("clear", size)))):
                self.write_guest(queue, base + DESCRIPTOR * slot, bytes(DESCRIPTOR))

    def write_guest(self, queue, iova, data):
        while data:
            take = min(len(data), PAGE - iova % PAGE)
            host = self.host_address(queue, iova)
            self.engine.memory.write(host, data[:take])
            beat = host - host % BEAT
            while beat < host + take:
                self.written[beat] = True
                beat += BEAT
            iova += take
            data = data[take:]

    def claim(self, queue, address, length, what):
        """Every ring, table and buffer gets memory of its own."""
        for domain, start, end, owner in self.claims:
            if domain == queue.domain and address < end and start < address + length:
                raise CaseError(f"{what} at {address:#x} overlaps {owner} at {start:#x}")
        self.claims.append((queue.domain, address, address + length, what))

    def buffer(self, queue, spec):
        address = number(spec["addr"])
        length = number(spec["len"])
        if length > 0:
            self.claim(queue, address, length, "buffer")
            payload = self.random.getrandbits(8 * length).to_bytes(length, "little")
            self.write_guest(queue, address, payload)
        return address, length

    def post(self, item):
        queue_number = number(item["queue"])
        queue = self.engine.queues[queue_number]
        driver = self.drivers[queue_number]
        descriptors = []
        for spec in item.get("chain", []):
            for repeat in range(number(spec.get("repeat", 1))):
                address, length = self.buffer(queue, spec)
                descriptors.append((address, length, 0, spec))
        if "indirect" in item:
            table = item["indirect"]
            table_address = number(table["addr"])
            entries = bytearray()
            for spec in table["buffers"]:
                address, length = self.buffer(queue, spec)
                entries += pack_descriptor(address, length, 0, number(spec.get("flags", 0)))
            self.claim(queue, table_address, len(entries), "table")
            self.write_guest(queue, table_address, bytes(entries))
            table_length = number(table.get("len", len(entries)))
            descriptors.append((table_address, table_length, FLAG_INDIRECT, table))
        if not descriptors:
            raise CaseError(f"queue {queue_number}: empty post")

        # Only the last descriptor carries the buffer ID the device returns
        buffer_id = number(item.get("id", 0))
        driver.reserve(len(descriptors))
        decoy_id = buffer_id ^ 0x5A00
        slots = []
        for position, (address, length, flags, spec) in enumerate(descriptors):
            slot_address, wrap = driver.slot()
            last = position + 1 == len(descriptors)
            if not last:
                flags |= FLAG_NEXT
            flags |= number(spec.get("extra_flags", 0))
            if spec.get("unavailable"):
                flags |= ring_flags(wrap ^ 1)
            else:
                flags |= ring_flags(wrap)
            descriptor_id = buffer_id if last else decoy_id
            slots.append((slot_address, pack_descriptor(address, length, descriptor_id, flags)))

        # Continuations first and the head last, as the driver publishes them
        for slot_address, raw in reversed(slots):
            self.write_guest(queue, slot_address, raw)

    def flush_memory(self):
        for beat in sorted(self.written):
            word = self.engine.memory.beats.get(beat, bytes(BEAT))
            self.emit("mem", f"{beat:x}", word[::-1].hex())
        self.written = {}

    def add_read_errors(self):
        for item in self.description.get("read_errors", []):
            queue = self.engine.queues[number(item["queue"])]
            host = self.host_address(queue, number(item["iova"]))
            beat = host - host % BEAT
            self.engine.memory.read_errors.add(beat)
            self.emit("rerr", f"{beat:x}")

    def expectations(self, packets_before, used_before, errors_before):
        for queue_number, data, error, extents in self.engine.packets[packets_before:]:
            if error:
                self.emit("packet", f"{queue_number:x}", "-", "1", "-")

                # The bytes sent must be a prefix of these host extents
                for host, length in extents:
                    self.records.append(f"# extent {queue_number:x} {host:x} {length:x}")
            else:
                self.emit("packet", f"{queue_number:x}", f"{len(data):x}", "0",
                          f"{fnv1a(data):08x}")
        for queue_number, index, buffer_id, wrap in self.engine.used[used_before:]:
            self.emit("used", f"{queue_number:x}", f"{index:x}", f"{buffer_id:x}", f"{wrap:x}")
        for queue_number, cause, address in self.engine.errors[errors_before:]:
            self.records.append(f"# error queue {queue_number:x} {cause} {address:x}")

    def remap(self, item):
        """Point one IOVA page at a new guest and host page."""
        domain = number(item["domain"])
        iova = number(item["iova"])
        gpa = number(item["gpa"])
        hpa = number(item["hpa"])
        for region in self.regions:
            if region["domain"] == domain and region["iova"] <= iova < region["iova"] + region["pages"] * PAGE:
                break
        else:
            raise CaseError(f"remap of {iova:#x} outside every region")
        page = (iova - region["iova"]) // PAGE
        region["gpa"][page] = gpa
        region["hpa"][page] = hpa
        self.engine.iommu.stage1[(domain, iova // PAGE)] = gpa // PAGE
        self.engine.iommu.stage2[(region["vmid"], gpa // PAGE)] = hpa // PAGE
        self.emit("map1", f"{domain:x}", f"{iova // PAGE:x}", f"{gpa // PAGE:x}")
        self.emit("map2", f"{region['vmid']:x}", f"{gpa // PAGE:x}", f"{hpa // PAGE:x}")

        # Buffers on the old page can no longer be reached
        start = iova - iova % PAGE
        self.claims = [claim for claim in self.claims
                       if not (claim[0] == domain and start <= claim[1] < start + PAGE)]

    def apply_changes(self, changes):
        """IOMMU answers changed mid-run, followed by an invalidation."""
        self.emit("wait", f"{number(changes['wait']):x}")
        for item in changes.get("fault1", []):
            domain = number(item["domain"])
            page = number(item["iova"]) // PAGE
            self.engine.iommu.stage1[(domain, page)] = None
            self.emit("fault1", f"{domain:x}", f"{page:x}")
        for item in changes.get("fault2", []):
            vmid = number(item["vmid"])
            page = number(item["gpa"]) // PAGE
            self.engine.iommu.stage2[(vmid, page)] = None
            self.emit("fault2", f"{vmid:x}", f"{page:x}")
        for item in changes.get("remap", []):
            self.remap(item)
        if "invalidate" not in changes:
            raise CaseError("an IOMMU change needs an invalidation to take effect")
        kind = number(changes["invalidate"]["kind"])
        value = number(changes["invalidate"].get("value", 0))
        self.emit("invalidate", f"{kind:x}", f"{value:x}")
        self.emit("wait", f"{number(changes['settle']):x}")

    def build(self):
        self.records.append(f"# generated by model/txg_model.py from {self.source}; do not edit")
        for line in self.description.get("comment", "").splitlines():
            self.records.append(f"# {line}")
        self.add_regions()
        self.add_queues()
        self.add_read_errors()
        self.flush_memory()
        default_wait = number(self.description.get("wait", 0x2000))
        for phase in self.description["phases"]:
            for item in phase.get("post", []):
                self.post(item)
            self.flush_memory()
            packets_before = len(self.engine.packets)
            used_before = len(self.engine.used)
            errors_before = len(self.engine.errors)
            if phase.get("hold_stream"):
                self.emit("tready", "0")
            for queue_number in phase.get("doorbells", []):
                queue_number = number(queue_number)
                self.emit("doorbell", f"{queue_number:x}")
                self.engine.doorbell(queue_number)

            # Used descriptors are translated after the packet has left
            if "change" in phase:
                self.apply_changes(phase["change"])
            if phase.get("hold_stream"):
                self.emit("tready", "1")
            self.engine.complete()
            for queue_number, index, buffer_id, wrap in self.engine.used[used_before:]:
                self.drivers[queue_number].reclaim(index)

            self.expectations(packets_before, used_before, errors_before)
            self.emit("wait", f"{number(phase.get('wait', default_wait)):x}")
        self.emit("end")
        return "\n".join(self.records) + "\n"


def generate(path):
    description = json.loads(Path(path).read_text())
    return CaseBuilder(description, Path(path).name).build()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    failed = False
    for case in arguments.cases:
        target = Path(case).with_suffix(".case")
        text = generate(case)
        if arguments.command == "generate":
            target.write_text(text)
            print(f"wrote {target}")
            continue
        if not target.exists():
            print(f"FAIL {target}: missing")
            failed = True
            continue
        committed = target.read_text()
        if committed != text:
            print(f"FAIL {target}: differs from its description")
            diff = difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                        "committed", "generated", lineterm="", n=1)
            for line in list(diff)[:20]:
                print(line)
            failed = True
        else:
            print(f"ok {target}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
