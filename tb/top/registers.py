"""Register map of shelter_rim_top as the interface document gives it."""

ADDRESS = {
    "ID": 0x00,
    "VERSION": 0x01,
    "CONTROL": 0x02,
    "STATUS": 0x03,
    "FRAME_CONFIG": 0x04,
    "FIRST_SAMPLE": 0x05,
    "FRAME_PERIOD": 0x06,
    "SCRATCH": 0x07,
    "DETECT_CONFIG": 0x08,
    "DETECT_SCALE": 0x09,
    "SPAN_CONFIG": 0x0A,
    "REPAIR_CONFIG": 0x0B,
    "REPAIR_BUDGET": 0x0C,
    "FFT_CONFIG": 0x0D,
    "DC_CONFIG": 0x0E,
    "DEST_MAC_HIGH": 0x10,
    "DEST_MAC_LOW": 0x11,
    "SOURCE_MAC_HIGH": 0x12,
    "SOURCE_MAC_LOW": 0x13,
    "DEST_IP": 0x14,
    "SOURCE_IP": 0x15,
    "UDP_PORTS": 0x16,
    "PACKET_INTERVAL": 0x17,
    "MDIO_COMMAND": 0x18,
    "MDIO_STATUS": 0x19,
    "PHY_CONTROL": 0x1A,
    "NETWORK_UPDATE": 0x1B,
    "IRQ_STATUS": 0x1C,
    "IRQ_ENABLE": 0x1D,
    "CAPTURE_DELAY_LEFT": 0x20,
    "CAPTURE_DELAY_RIGHT": 0x21,
    "CAPTURE_STATUS": 0x22,
    "SIDE_OFFSET": 0x23,
    "FLASH_CONTROL": 0x24,
    "FLASH_DATA": 0x25,
    "BUFFER_STATUS": 0x26,
    "FRAMES_DROPPED": 0x30,
    "PACKETS_SENT": 0x31,
    "ARP_REPLIES": 0x32,
    "RX_DROPPED": 0x33,
    "CHIRPS_PROCESSED": 0x34,
    "SPANS_REPAIRED": 0x35,
    "SPANS_ZERO_FILLED": 0x36,
    "DEADLINE_HITS": 0x37,
    "LEFT_LOSS_EVENTS": 0x38,
    "RIGHT_LOSS_EVENTS": 0x39,
    "LEFT_MISALIGNED_EVENTS": 0x3A,
    "RIGHT_MISALIGNED_EVENTS": 0x3B,
    "HANDOVERS": 0x3C,
    "FFT_OVERRUNS": 0x3D,
    "PACKETS_DISCARDED": 0x3E,
    "REBOOT": 0x3F,
    "RX_FCS_ERRORS": 0x40,
}

ID_VALUE = 0x5249_4D31
VERSION_VALUE = 0x0001_0000


def proc_defaults():
    """Reset values of the proc registers the model uses, which are the model's default settings."""
    from model.settings import Settings

    defaults = Settings()
    return {
        "CONTROL": 0x4,
        "DETECT_CONFIG": defaults.detect_mode | defaults.guard << 8 | defaults.training << 16,
        "DETECT_SCALE": defaults.scale,
        "SPAN_CONFIG": defaults.margin | defaults.gap << 8,
        "REPAIR_CONFIG": defaults.order | defaults.context_length << 8 | defaults.min_context << 16,
        "REPAIR_BUDGET": defaults.repair_budget,
        "FFT_CONFIG": defaults.notch_bins,
        "DC_CONFIG": defaults.dc_alpha,
    }


# address registers that NETWORK_UPDATE takes into use together, with their reset values
TX_DEFAULTS = {
    "DEST_MAC_HIGH": 0xFFFF,
    "DEST_MAC_LOW": 0xFFFF_FFFF,
    "SOURCE_MAC_HIGH": 0x0200,
    "SOURCE_MAC_LOW": 0x0000_0001,
    "DEST_IP": 0xC0A8_0101,
    "SOURCE_IP": 0xC0A8_0164,
    "UDP_PORTS": 0x1F90_1F90,
}

# status bits
STATUS_PLL_A = 1 << 0
STATUS_PLL_B = 1 << 1


def canceller_enable(values):
    """FFT_CONFIG bit 4 in the register values in effect."""
    merged = proc_defaults()
    merged.update({k: v for k, v in values.items() if k in merged})
    return bool((merged["FFT_CONFIG"] >> 4) & 1)


def model_settings(values):
    """model.settings.Settings for the register values in effect (names to values)."""
    from model.settings import Settings

    merged = proc_defaults()
    merged.update({k: v for k, v in values.items() if k in merged})
    detect = merged["DETECT_CONFIG"]
    span = merged["SPAN_CONFIG"]
    repair = merged["REPAIR_CONFIG"]
    return Settings(
        detect_mode=detect & 0x3,
        guard=(detect >> 8) & 0xFF,
        training=(detect >> 16) & 0x3F,
        scale=merged["DETECT_SCALE"] & 0xFFFF,
        margin=span & 0x3F,
        gap=(span >> 8) & 0x3F,
        dc_alpha=merged["DC_CONFIG"] & 0xF,
        repair_enable=bool((merged["CONTROL"] >> 2) & 1),
        order=repair & 0x1F,
        context_length=(repair >> 8) & 0x7F,
        min_context=(repair >> 16) & 0x7F,
        repair_budget=merged["REPAIR_BUDGET"] & 0x1FFF,
        notch_bins=merged["FFT_CONFIG"] & 0xF,
    )
