# Documentation settings

project = "Purlin-PPU"
