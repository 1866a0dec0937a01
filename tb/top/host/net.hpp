// Ethernet, ARP, IPv4, ICMP and UDP codecs
#pragma once

#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace hosttb {

using Bytes = std::vector<uint8_t>;

constexpr uint64_t kBroadcast = 0xFFFFFFFFFFFFull;
constexpr uint16_t kTypeIpv4 = 0x0800;
constexpr uint16_t kTypeArp = 0x0806;
constexpr uint8_t kProtocolIcmp = 1;
constexpr uint8_t kProtocolUdp = 17;
constexpr int kMinFrame = 64;                 // destination to FCS
constexpr int kMaxFrame = 1518;

// Ethernet FCS, reflected CRC-32 as sent on the wire (least significant byte first)
uint32_t crc32(const uint8_t* data, size_t length);
uint16_t internet_checksum(const uint8_t* data, size_t length, uint32_t initial = 0);

void put16(Bytes& bytes, uint16_t value);
void put32(Bytes& bytes, uint32_t value);
void put48(Bytes& bytes, uint64_t value);
uint16_t get16(const uint8_t* data);
uint32_t get32(const uint8_t* data);
uint64_t get48(const uint8_t* data);

struct Endpoint {
    uint64_t mac = 0;
    uint32_t ip = 0;
    uint16_t port = 0;
};

std::string format_ip(uint32_t ip);
std::string format_mac(uint64_t mac);

// Ethernet

struct EthernetFrame {
    uint64_t destination = 0;
    uint64_t source = 0;
    uint16_t type = 0;
    Bytes payload;                            // may include padding
};

// Frame without FCS, padded to 60 bytes unless pad is false
Bytes encode_ethernet(const EthernetFrame& frame, bool pad = true);
bool decode_ethernet(const Bytes& frame, EthernetFrame& out);
Bytes append_fcs(const Bytes& frame);

// ARP over Ethernet and IPv4

struct ArpPacket {
    uint16_t operation = 1;                   // 1 request, 2 reply
    uint64_t sender_mac = 0;
    uint32_t sender_ip = 0;
    uint64_t target_mac = 0;
    uint32_t target_ip = 0;
};

Bytes encode_arp(const ArpPacket& packet);
bool decode_arp(const Bytes& payload, ArpPacket& out, std::string* why = nullptr);

// IPv4 without options

struct Ipv4Packet {
    uint32_t source = 0;
    uint32_t destination = 0;
    uint8_t protocol = 0;
    uint8_t ttl = 64;
    uint16_t identification = 0;
    bool dont_fragment = true;
    Bytes payload;
    // Filled by decode
    uint16_t flags_fragment = 0;
    bool checksum_ok = false;
};

Bytes encode_ipv4(const Ipv4Packet& packet, bool corrupt_checksum = false);
bool decode_ipv4(const Bytes& data, Ipv4Packet& out, std::string* why = nullptr);

// ICMP echo

struct IcmpEcho {
    uint8_t type = 8;                         // 8 request, 0 reply
    uint16_t identifier = 0;
    uint16_t sequence = 0;
    Bytes data;
};

Bytes encode_icmp_echo(const IcmpEcho& echo);
bool decode_icmp_echo(const Bytes& data, IcmpEcho& out, std::string* why = nullptr);

// UDP; a checksum of 0 means none

struct UdpDatagram {
    uint16_t source_port = 0;
    uint16_t destination_port = 0;
    Bytes payload;
    uint16_t checksum = 0;                    // as received
    bool checksum_ok = false;
};

Bytes encode_udp(const UdpDatagram& datagram, uint32_t source_ip, uint32_t destination_ip, bool with_checksum);
bool decode_udp(const Bytes& data, uint32_t source_ip, uint32_t destination_ip, UdpDatagram& out,
                std::string* why = nullptr);

// Whole frames, without FCS

Bytes udp_frame(const Endpoint& from, const Endpoint& to, const Bytes& payload, uint16_t identification,
                bool udp_checksum);

struct ParsedFrame {
    EthernetFrame ethernet;
    bool is_arp = false, is_ipv4 = false, is_icmp = false, is_udp = false;
    ArpPacket arp;
    Ipv4Packet ip;
    IcmpEcho icmp;
    UdpDatagram udp;
    std::string error;                        // empty when every layer decoded
};

ParsedFrame parse_frame(const Bytes& frame);

}  // namespace hosttb
