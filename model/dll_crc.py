"""Link CRCs"""

import zlib

DLLP_POLY_REFLECTED = 0xD008


def lcrc(seq, tlp_bytes):
    """LCRC of a TLP with its 12-bit sequence number, as sent (4 bytes, low byte first)."""
    field = bytes([(seq >> 8) & 0x0F, seq & 0xFF])
    value = zlib.crc32(field + bytes(tlp_bytes)) & 0xFFFFFFFF
    return value.to_bytes(4, "little")


def dllp_crc(content):
    """16-bit CRC of the four DLLP content bytes, as sent (2 bytes, low byte first)."""
    crc = 0xFFFF
    for byte in bytes(content):
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ DLLP_POLY_REFLECTED
            else:
                crc >>= 1
    crc ^= 0xFFFF
    return crc.to_bytes(2, "little")


if __name__ == "__main__":
    print("lcrc(0, 12 zero bytes) =", lcrc(0, bytes(12)).hex())
    print("dllp_crc(Ack 5) =", dllp_crc(bytes([0, 0, 0, 5])).hex())
