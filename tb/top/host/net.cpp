// Ethernet, ARP, IPv4, ICMP and UDP codecs

#include "net.hpp"

#include <array>
#include <cstdio>

#ifndef HOSTTB_PLANT
#define HOSTTB_PLANT 0
#endif

namespace hosttb {

namespace {

std::array<uint32_t, 256> crc_table() {
    std::array<uint32_t, 256> table{};
    for (uint32_t index = 0; index < 256; index++) {
        uint32_t value = index;
        for (int bit = 0; bit < 8; bit++)
            value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
        table[index] = value;
    }
    return table;
}

bool fail(std::string* why, const std::string& text) {
    if (why)
        *why = text;
    return false;
}

uint32_t pseudo_header_sum(uint32_t source_ip, uint32_t destination_ip, uint16_t length) {
    return (source_ip >> 16) + (source_ip & 0xFFFF) + (destination_ip >> 16) + (destination_ip & 0xFFFF) +
           kProtocolUdp + length;
}

}  // namespace

uint32_t crc32(const uint8_t* data, size_t length) {
    static const auto table = crc_table();
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t index = 0; index < length; index++)
        crc = table[(crc ^ data[index]) & 0xFF] ^ (crc >> 8);
    return ~crc;
}

uint16_t internet_checksum(const uint8_t* data, size_t length, uint32_t initial) {
    uint64_t sum = initial;
    for (size_t index = 0; index + 1 < length; index += 2)
        sum += uint32_t(data[index]) << 8 | data[index + 1];
    if (length & 1)
        sum += uint32_t(data[length - 1]) << 8;
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
#if HOSTTB_PLANT == 3
    // Planted fault: the sum is not complemented
    return uint16_t(sum);
#else
    return uint16_t(~sum);
#endif
}

void put16(Bytes& bytes, uint16_t value) {
    bytes.push_back(uint8_t(value >> 8));
    bytes.push_back(uint8_t(value));
}

void put32(Bytes& bytes, uint32_t value) {
    put16(bytes, uint16_t(value >> 16));
    put16(bytes, uint16_t(value));
}

void put48(Bytes& bytes, uint64_t value) {
    for (int shift = 40; shift >= 0; shift -= 8)
        bytes.push_back(uint8_t(value >> shift));
}

uint16_t get16(const uint8_t* data) { return uint16_t(data[0] << 8 | data[1]); }
uint32_t get32(const uint8_t* data) { return uint32_t(get16(data)) << 16 | get16(data + 2); }

uint64_t get48(const uint8_t* data) {
    uint64_t value = 0;
    for (int index = 0; index < 6; index++)
        value = value << 8 | data[index];
    return value;
}

std::string format_ip(uint32_t ip) {
    char text[20];
    std::snprintf(text, sizeof text, "%u.%u.%u.%u", ip >> 24, (ip >> 16) & 255, (ip >> 8) & 255, ip & 255);
    return text;
}

std::string format_mac(uint64_t mac) {
    char text[24];
    std::snprintf(text, sizeof text, "%02x:%02x:%02x:%02x:%02x:%02x", unsigned(mac >> 40) & 255,
                  unsigned(mac >> 32) & 255, unsigned(mac >> 24) & 255, unsigned(mac >> 16) & 255,
                  unsigned(mac >> 8) & 255, unsigned(mac) & 255);
    return text;
}

// ---------------------------------------------------------------- Ethernet

Bytes encode_ethernet(const EthernetFrame& frame, bool pad) {
    Bytes bytes;
    put48(bytes, frame.destination);
    put48(bytes, frame.source);
    put16(bytes, frame.type);
    bytes.insert(bytes.end(), frame.payload.begin(), frame.payload.end());
    if (pad && bytes.size() < size_t(kMinFrame - 4))
        bytes.resize(kMinFrame - 4, 0);
    return bytes;
}

bool decode_ethernet(const Bytes& frame, EthernetFrame& out) {
    if (frame.size() < 14)
        return false;
    out.destination = get48(&frame[0]);
    out.source = get48(&frame[6]);
    out.type = get16(&frame[12]);
    out.payload.assign(frame.begin() + 14, frame.end());
    return true;
}

Bytes append_fcs(const Bytes& frame) {
    Bytes bytes = frame;
    const uint32_t fcs = crc32(frame.data(), frame.size());
    for (int index = 0; index < 4; index++)
        bytes.push_back(uint8_t(fcs >> (8 * index)));
    return bytes;
}

// ---------------------------------------------------------------- ARP

Bytes encode_arp(const ArpPacket& packet) {
    Bytes bytes;
    put16(bytes, 1);
    put16(bytes, kTypeIpv4);
    bytes.push_back(6);
    bytes.push_back(4);
    put16(bytes, packet.operation);
    put48(bytes, packet.sender_mac);
    put32(bytes, packet.sender_ip);
    put48(bytes, packet.target_mac);
    put32(bytes, packet.target_ip);
    return bytes;
}

bool decode_arp(const Bytes& payload, ArpPacket& out, std::string* why) {
    if (payload.size() < 28)
        return fail(why, "ARP packet of " + std::to_string(payload.size()) + " bytes");
    const uint8_t* data = payload.data();
    if (get16(data) != 1 || get16(data + 2) != kTypeIpv4 || data[4] != 6 || data[5] != 4)
        return fail(why, "ARP packet not for Ethernet and IPv4");
    out.operation = get16(data + 6);
    out.sender_mac = get48(data + 8);
    out.sender_ip = get32(data + 14);
    out.target_mac = get48(data + 18);
    out.target_ip = get32(data + 24);
    if (out.operation != 1 && out.operation != 2)
        return fail(why, "ARP operation " + std::to_string(out.operation));
    return true;
}

// ---------------------------------------------------------------- IPv4

Bytes encode_ipv4(const Ipv4Packet& packet, bool corrupt_checksum) {
    Bytes bytes;
    bytes.push_back(0x45);
    bytes.push_back(0);
    put16(bytes, uint16_t(20 + packet.payload.size()));
    put16(bytes, packet.identification);
    put16(bytes, packet.dont_fragment ? 0x4000 : 0);
    bytes.push_back(packet.ttl);
    bytes.push_back(packet.protocol);
    put16(bytes, 0);
    put32(bytes, packet.source);
    put32(bytes, packet.destination);
    uint16_t checksum = internet_checksum(bytes.data(), 20);
    if (corrupt_checksum)
        checksum ^= 0x0100;
    bytes[10] = uint8_t(checksum >> 8);
    bytes[11] = uint8_t(checksum);
    bytes.insert(bytes.end(), packet.payload.begin(), packet.payload.end());
    return bytes;
}

bool decode_ipv4(const Bytes& data, Ipv4Packet& out, std::string* why) {
    if (data.size() < 20)
        return fail(why, "IPv4 packet of " + std::to_string(data.size()) + " bytes");
    if (data[0] != 0x45)
        return fail(why, "IPv4 version and header length byte " + std::to_string(data[0]));
    const uint16_t total = get16(&data[2]);
    if (total < 20 || total > data.size())
        return fail(why, "IPv4 total length " + std::to_string(total) + " in " + std::to_string(data.size()) +
                             " bytes");
    out.identification = get16(&data[4]);
    out.flags_fragment = get16(&data[6]);
    out.dont_fragment = (out.flags_fragment & 0x4000) != 0;
    out.ttl = data[8];
    out.protocol = data[9];
    out.source = get32(&data[12]);
    out.destination = get32(&data[16]);
    out.checksum_ok = internet_checksum(data.data(), 20) == 0;
    out.payload.assign(data.begin() + 20, data.begin() + total);
    if (!out.checksum_ok)
        return fail(why, "IPv4 header checksum wrong");
    if (out.flags_fragment & 0xBFFF)
        return fail(why, "IPv4 fragment or reserved flag");
    return true;
}

// ---------------------------------------------------------------- ICMP

Bytes encode_icmp_echo(const IcmpEcho& echo) {
    Bytes bytes;
    bytes.push_back(echo.type);
    bytes.push_back(0);
    put16(bytes, 0);
    put16(bytes, echo.identifier);
    put16(bytes, echo.sequence);
    bytes.insert(bytes.end(), echo.data.begin(), echo.data.end());
    const uint16_t checksum = internet_checksum(bytes.data(), bytes.size());
    bytes[2] = uint8_t(checksum >> 8);
    bytes[3] = uint8_t(checksum);
    return bytes;
}

bool decode_icmp_echo(const Bytes& data, IcmpEcho& out, std::string* why) {
    if (data.size() < 8)
        return fail(why, "ICMP message of " + std::to_string(data.size()) + " bytes");
    if (internet_checksum(data.data(), data.size()) != 0)
        return fail(why, "ICMP checksum wrong");
    if ((data[0] != 0 && data[0] != 8) || data[1] != 0)
        return fail(why, "ICMP type " + std::to_string(data[0]) + " code " + std::to_string(data[1]));
    out.type = data[0];
    out.identifier = get16(&data[4]);
    out.sequence = get16(&data[6]);
    out.data.assign(data.begin() + 8, data.end());
    return true;
}

// ---------------------------------------------------------------- UDP

Bytes encode_udp(const UdpDatagram& datagram, uint32_t source_ip, uint32_t destination_ip, bool with_checksum) {
    Bytes bytes;
    const uint16_t length = uint16_t(8 + datagram.payload.size());
    put16(bytes, datagram.source_port);
    put16(bytes, datagram.destination_port);
    put16(bytes, length);
    put16(bytes, 0);
    bytes.insert(bytes.end(), datagram.payload.begin(), datagram.payload.end());
    if (with_checksum) {
        uint16_t checksum =
            internet_checksum(bytes.data(), bytes.size(), pseudo_header_sum(source_ip, destination_ip, length));
        if (checksum == 0)
            checksum = 0xFFFF;
        bytes[6] = uint8_t(checksum >> 8);
        bytes[7] = uint8_t(checksum);
    }
    return bytes;
}

bool decode_udp(const Bytes& data, uint32_t source_ip, uint32_t destination_ip, UdpDatagram& out,
                std::string* why) {
    if (data.size() < 8)
        return fail(why, "UDP datagram of " + std::to_string(data.size()) + " bytes");
    const uint16_t length = get16(&data[4]);
    if (length < 8 || length != data.size())
        return fail(why, "UDP length " + std::to_string(length) + " in an IPv4 payload of " +
                             std::to_string(data.size()) + " bytes");
    out.source_port = get16(&data[0]);
    out.destination_port = get16(&data[2]);
    out.checksum = get16(&data[6]);
    out.checksum_ok = out.checksum == 0 ||
                      internet_checksum(data.data(), length, pseudo_header_sum(source_ip, destination_ip, length)) == 0;
    out.payload.assign(data.begin() + 8, data.begin() + length);
    if (!out.checksum_ok)
        return fail(why, "UDP checksum wrong");
    return true;
}

// ---------------------------------------------------------------- whole frames

Bytes udp_frame(const Endpoint& from, const Endpoint& to, const Bytes& payload, uint16_t identification,
                bool udp_checksum) {
    UdpDatagram datagram;
    datagram.source_port = from.port;
    datagram.destination_port = to.port;
    datagram.payload = payload;
    Ipv4Packet ip;
    ip.source = from.ip;
    ip.destination = to.ip;
    ip.protocol = kProtocolUdp;
    ip.identification = identification;
    ip.payload = encode_udp(datagram, from.ip, to.ip, udp_checksum);
    EthernetFrame ethernet;
    ethernet.destination = to.mac;
    ethernet.source = from.mac;
    ethernet.type = kTypeIpv4;
    ethernet.payload = encode_ipv4(ip);
    return encode_ethernet(ethernet);
}

ParsedFrame parse_frame(const Bytes& frame) {
    ParsedFrame parsed;
    if (!decode_ethernet(frame, parsed.ethernet)) {
        parsed.error = "frame of " + std::to_string(frame.size()) + " bytes has no Ethernet header";
        return parsed;
    }
    if (parsed.ethernet.type == kTypeArp) {
        parsed.is_arp = decode_arp(parsed.ethernet.payload, parsed.arp, &parsed.error);
        return parsed;
    }
    if (parsed.ethernet.type != kTypeIpv4) {
        parsed.error = "Ethernet type " + std::to_string(parsed.ethernet.type);
        return parsed;
    }
    if (!decode_ipv4(parsed.ethernet.payload, parsed.ip, &parsed.error))
        return parsed;
    parsed.is_ipv4 = true;
    if (parsed.ip.protocol == kProtocolIcmp)
        parsed.is_icmp = decode_icmp_echo(parsed.ip.payload, parsed.icmp, &parsed.error);
    else if (parsed.ip.protocol == kProtocolUdp)
        parsed.is_udp = decode_udp(parsed.ip.payload, parsed.ip.source, parsed.ip.destination, parsed.udp,
                                   &parsed.error);
    else
        parsed.error = "IPv4 protocol " + std::to_string(parsed.ip.protocol);
    return parsed;
}

}  // namespace hosttb
