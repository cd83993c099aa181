import io
import random
import struct
import sys
from pathlib import Path

import pytest
from PIL import Image

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bc_reference as ref  # noqa: E402
import gen_vectors  # noqa: E402
import order_model  # noqa: E402

DXGI_BC6H_UF16 = 95
DXGI_BC6H_SF16 = 96
DXGI_BC7_UNORM = 98


def place(*fields):
    """Build a block from (low bit, value) pairs."""
    block = 0
    for low, value in fields:
        block |= value << low
    return block


# HAND-CHECKED BLOCKS

def test_bc7_mode6_zero_indices_gives_first_endpoint():
    block = place((6, 1), (7, 0x55), (14, 0x7F), (21, 0x2A), (35, 0x7F), (42, 0x11),
                  (49, 0x40), (56, 0x7F), (63, 1))
    assert ref.decode_block(2, block) == [0x81FF55AB] * 16
    assert ref.port_texel(0x81FF55AB, 2) == 0x0081_00FF_0055_00AB


def test_bc7_mode6_maximum_indices():
    block = place((6, 1), (7, 0x55), (14, 0x7F), (21, 0x2A), (35, 0x7F), (42, 0x11),
                  (49, 0x40), (56, 0x7F), (63, 1), (65, (1 << 63) - 1))
    texels = ref.decode_block(2, block)

    # texel 0 has a 3-bit index, so its maximum 7 is weight 30 and not the endpoint
    assert texels[0] == 0xBC972DD2
    assert texels[1:] == [0xFE2200FE] * 15


def test_bc7_mode4_rotation_swaps_red_and_alpha():
    block = place((4, 1), (5, 1), (8, 0x1F))
    assert ref.decode_block(2, block) == [0xFF000000] * 16


def test_bc7_mode8_is_zero():
    block = ((1 << 128) - 1) & ~0xFF
    assert ref.decode_block(2, block) == [0] * 16
    assert ref.port_texel(0, 2) == 0


def test_bc6h_mode11_zero_indices_gives_unquantized_endpoint():
    block = place((0, 0x03), (5, 0x3FF), (15, 0x200), (25, 0), (35, 0x155), (45, 0x155), (55, 0x155))
    assert ref.decode_block(0, block) == [0x0000_3E0F_7BFF] * 16
    assert ref.port_texel(0x0000_3E0F_7BFF, 0) == 0x3C00_0000_3E0F_7BFF


def test_bc6h_mode11_signed_magnitudes():
    block = place((0, 0x03), (5, 0x200), (15, 0x1FF), (25, 1))
    assert ref.decode_block(1, block) == [0x005D_7BFF_FBFF] * 16


def test_bc6h_mode11_interpolation_rounds_and_floors():
    # texel 1 uses index 1 (weight 4), the other texels index 0
    texels = ref.decode_block(0, place((0, 0x03), (35, 0x3FF), (45, 0x200), (68, 1)))
    assert texels[1] == 0x0000_03E0_07C0
    assert texels[:1] + texels[2:] == [0] * 15
    texels = ref.decode_block(1, place((0, 0x03), (35, 0x1FF), (45, 0x200), (68, 1)))
    assert texels[1] == 0x0000_87C0_07C0


def test_bc6h_signed_minus_one_scales_to_plus_zero():
    # finish_unquantize scales the magnitude first and sets the sign only if the
    # scaled value is still negative (BC6H Format, Unquantization of Color Endpoints)
    assert ref.bc6h_finish_unquantize(-1, True) == 0x0000
    assert ref.bc6h_finish_unquantize(-2, True) == 0x8001
    block = 0x90F8096F443899161FFFFFFFFFFFFFEF
    texels = ref.decode_block(1, block)
    assert [texels[i] for i in (0, 1, 5, 6)] == [0xBA20_0000_0000] * 4
    assert ref.port_texel(texels[0], 1) == 0x3C00_BA20_0000_0000


def test_bc6h_mode1_delta_wraps_within_precision():
    block = place((0, 0x00), (5, 0x3FF), (35, 1), (84, 7))
    expected = [0x7BFF] * 16
    expected[1] = 0
    assert ref.decode_block(0, block) == expected
    expected = [0x805D] * 16
    expected[1] = 0
    assert ref.decode_block(1, block) == expected


def test_bc6h_mode14_reversed_high_bits():
    block = place((0, 0x0F), (39, 1))
    assert ref.decode_block(0, block) == [0x3E00] * 16
    assert ref.decode_block(1, block) == [0xFC00] * 16


@pytest.mark.parametrize("code", ref.BC6H_RESERVED_CODES)
def test_bc6h_reserved_modes_are_zero(code):
    block = ((1 << 128) - 1) & ~0x1F | code
    for format_code in (0, 1):
        assert ref.decode_block(format_code, block) == [0] * 16
    assert ref.port_texel(0, 0) == 0x3C00 << 48


def test_reserved_or_disabled_format_port_texel_is_zero():
    assert ref.port_texel(0x123456789ABC, 3) == 0
    assert ref.port_texel(0x123456789ABC, 0, enabled=False) == 0
    assert ref.port_data(3, 0, 0x3210) == 0


def test_port_data_follows_position_nibbles():
    block = place((6, 1), (7, 0x55), (14, 0x7F), (21, 0x2A), (35, 0x7F), (42, 0x11),
                  (49, 0x40), (56, 0x7F), (63, 1), (65, (1 << 63) - 1))
    first = 0x00BC_0097_002D_00D2
    other = 0x00FE_0022_0000_00FE
    assert ref.port_data(2, block, 0x0F00) == (first << 192) | (other << 128) | (first << 64) | first
    assert ref.port_data(2, block, 0x0F00, enabled=False) == 0


# TABLE CONSISTENCY

def test_bc6h_layouts_cover_every_field_bit_once():
    for code, layout in ref.BC6H_LAYOUTS.items():
        mode = ref.BC6H_MODES[code]
        assert len(layout) == (82 if mode.regions == 2 else 65)
        assert len(set(layout)) == len(layout)
        widths = {}
        for name, bit in layout:
            widths[name] = max(widths.get(name, 0), bit + 1)
        for channel, letter in enumerate("rgb"):
            assert widths[letter + "w"] == mode.precision
            for suffix in "xyz"[:2 * mode.regions - 1]:
                assert widths[letter + suffix] == mode.delta[channel]
        assert ref.bc6h_fields(code, code)["m"] == code


def test_anchors_belong_to_their_subsets():
    for partition in range(64):
        assert ref.PARTITION_TWO[partition][0] == 0
        assert ref.PARTITION_THREE[partition][0] == 0
        assert ref.PARTITION_TWO[partition][ref.ANCHOR_TWO_SECOND[partition]] == 1
        assert ref.PARTITION_THREE[partition][ref.ANCHOR_THREE_SECOND[partition]] == 1
        assert ref.PARTITION_THREE[partition][ref.ANCHOR_THREE_THIRD[partition]] == 2


# PILLOW CROSS-CHECK

def pillow_decode(blocks, dxgi_format):
    """Decode blocks placed side by side in one DDS image; one texel list per block."""
    width = 4 * len(blocks)
    header = struct.pack("<4sI6I44s", b"DDS ", 124, 0x1007, 4, width, 16 * len(blocks), 0, 1, bytes(44))
    pixel_format = struct.pack("<2I4s5I", 32, 0x4, b"DX10", 0, 0, 0, 0, 0)
    caps = struct.pack("<5I", 0x1000, 0, 0, 0, 0)
    extension = struct.pack("<5I", dxgi_format, 3, 0, 1, 0)
    data = b"".join(block.to_bytes(16, "little") for block in blocks)
    image = Image.open(io.BytesIO(header + pixel_format + caps + extension + data))
    pixels = image.load()
    return [[tuple(pixels[4 * number + texel % 4, texel // 4]) for texel in range(16)]
            for number in range(len(blocks))]


def bc7_cross_check_blocks():
    rng = random.Random(7)
    blocks = []
    for number, mode in enumerate(ref.BC7_MODES):
        shapes = 1 << mode.partition_bits
        for count in range(768):
            blocks.append(gen_vectors.bc7_block(
                rng, number, partition=count % shapes, rotation=rng.getrandbits(mode.rotation_bits),
                selector=rng.getrandbits(mode.selector_bits)))
    blocks += [rng.getrandbits(128) for _ in range(512)]
    blocks += [block for format_code, block in gen_vectors.build()[0] if format_code == 2]
    return blocks


def test_bc7_matches_pillow():
    blocks = bc7_cross_check_blocks()
    theirs = pillow_decode(blocks, DXGI_BC7_UNORM)
    compared = 0
    for block, expected in zip(blocks, theirs):
        ours = ref.bc7_decode(block)
        if ref.bc7_mode_number(block) == 8:
            # Pillow returns alpha 255 for the reserved mode, the definition returns 0
            ours = [texel[:3] for texel in ours]
            expected = [texel[:3] for texel in expected]
        assert ours == expected, f"block {block:032x}"
        compared += 1
    assert compared == len(blocks)


def half_to_byte(half):
    """Pillow's BC6H output byte for a half-float bit pattern."""
    value = struct.unpack("<e", half.to_bytes(2, "little"))[0]
    if value < 0.0:
        return 0
    if value > 1.0:
        return 255
    return int(struct.unpack("<f", struct.pack("<f", value * 255.0))[0])


def bc6h_cross_check_blocks(signed):
    rng = random.Random(6 + signed)
    blocks = []
    for code, mode in ref.BC6H_MODES.items():
        for count in range(400):
            values = {"d": count % 32}

            # keep half of the blocks between 0.24 and 0.47, where the byte output is not saturated
            if count % 2:
                span = 1 << (mode.precision - signed)
                suffixes = "w" if mode.transformed else "wxyz"[:2 * mode.regions]
                for letter in "rgb":
                    for suffix in suffixes:
                        values[letter + suffix] = rng.randrange(span * 24 // 100, span * 47 // 100)
            blocks.append(gen_vectors.bc6h_block(rng, code, values))
    return blocks


@pytest.mark.parametrize("signed", [0, 1])
def test_bc6h_endpoint_texels_match_pillow(signed):
    blocks = bc6h_cross_check_blocks(signed)
    theirs = pillow_decode(blocks, DXGI_BC6H_SF16 if signed else DXGI_BC6H_UF16)
    compared = 0
    informative = 0
    for block, expected in zip(blocks, theirs):
        parsed = ref.bc6h_parse(block, signed)
        ours = ref.bc6h_decode(block, signed)
        weights = ref.WEIGHTS[3] if parsed.mode.regions == 2 else ref.WEIGHTS[4]
        for texel in range(16):
            # Pillow interpolates without the rounding term, which has no effect only at 0 and 64
            weight = weights[parsed.indices[texel]]
            if weight not in (0, 64):
                continue
            region = ref.subset_of(parsed.mode.regions, parsed.partition, texel)
            endpoint = 2 * region + weight // 64
            transformed = parsed.mode.transformed and endpoint != 0

            # Pillow does not sign-extend a wrapped signed endpoint, so negative ones differ
            if signed and transformed and min(parsed.endpoints[endpoint]) < 0:
                continue
            mapped = tuple(half_to_byte(half) for half in ours[texel])
            assert mapped == expected[texel], f"block {block:032x} texel {texel}"
            compared += 1
            informative += sum(1 for byte in mapped if 0 < byte < 255)
    assert compared > 10000
    assert informative > compared // 2


# VECTOR FILES

def test_vector_files_match_generator():
    vectors, _ = gen_vectors.build()
    cases = ROOT / "tests" / "cases"
    lines = {name: (cases / name).read_text().splitlines()
             for name in ("vec_format.hex", "vec_block.hex", "vec_texel.hex")}
    for name, text in lines.items():
        assert text[0] == gen_vectors.HEADER
        assert len(text) == 1 + 512
    for number, (format_code, block) in enumerate(vectors):
        assert int(lines["vec_format.hex"][number + 1], 16) == format_code
        assert int(lines["vec_block.hex"][number + 1], 16) == block
        word = int(lines["vec_texel.hex"][number + 1], 16)
        assert word == ref.texel_word(ref.decode_block(format_code, block))

        # half-float range of the two BC6H formats
        if format_code < 2:
            for channel in range(48):
                half = (word >> (16 * channel)) & 0xFFFF
                assert half <= 0x7BFF or (format_code == 1 and half <= 0xFC00)


def test_vectors_cover_every_mode_and_shape():
    vectors, _ = gen_vectors.build()
    seen = set()
    for format_code, block in vectors:
        if format_code == 2:
            number = ref.bc7_mode_number(block)
            seen.add((2, number))
            if number < 8:
                mode = ref.BC7_MODES[number]
                header = block >> (number + 1)
                seen.add((2, number, "shape", ref.bits(header, 0, mode.partition_bits)))
                header >>= mode.partition_bits
                seen.add((2, number, "rotation", ref.bits(header, 0, mode.rotation_bits),
                          ref.bits(header, mode.rotation_bits, mode.selector_bits)))
        else:
            code = ref.bc6h_mode_code(block)
            seen.add((format_code, code))
            if code in ref.BC6H_MODES and ref.BC6H_MODES[code].regions == 2:
                seen.add((format_code, "shape", ref.bc6h_fields(block, code)["d"]))
    for format_code in (0, 1):
        for code in list(ref.BC6H_MODES) + list(ref.BC6H_RESERVED_CODES):
            assert (format_code, code) in seen
        for shape in range(32):
            assert (format_code, "shape", shape) in seen
    for number, mode in enumerate(ref.BC7_MODES):
        for shape in range(1 << mode.partition_bits):
            assert (2, number, "shape", shape) in seen
        for rotation in range(1 << mode.rotation_bits):
            for selector in range(1 << mode.selector_bits):
                assert (2, number, "rotation", rotation, selector) in seen
    assert (2, 8) in seen


# RESPONSE ORDER

def test_port_delivers_in_accepted_order():
    rng = random.Random(3)
    for _ in range(200):
        accepted = [f"request{number}" for number in range(rng.randrange(1, 60))]
        outcomes = [[order_model.MISS] * rng.choice([0, 0, 0, 1, 2]) for _ in accepted]
        delivered = order_model.delivered_order(accepted, outcomes, install_delay=rng.randrange(1, 20))
        assert delivered == accepted
