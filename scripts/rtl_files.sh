#!/bin/sh
# the synthesizable sources, in a fixed order
cd "$(dirname "$0")/.."
ls rtl/common/*.v rtl/port/*.v rtl/dsp/*.v rtl/track/*.v rtl/mem/*.v rtl/ctrl/*.v rtl/top/*.v
