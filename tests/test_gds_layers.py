import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import gds_layers

NAMES = {(19, 0): "M1 drawing", (20, 0): "M2 drawing", (21, 0): "V1 drawing",
         (18, 251): "V0 PIN", (11, 0): "Active drawing", (7, 0): "Gate drawing"}


def test_metal_and_via_layers_are_not_base_layers():
    assert gds_layers.base_layers([(19, 0), (20, 0), (21, 0), (18, 251)], NAMES) == []


def test_device_layers_are_base_layers():
    assert gds_layers.base_layers([(20, 0), (11, 0), (7, 0)], NAMES) == [(11, 0), (7, 0)]


def test_a_layer_without_a_name_is_a_base_layer():
    assert gds_layers.base_layers([(20, 0), (250, 0)], NAMES) == [(250, 0)]
