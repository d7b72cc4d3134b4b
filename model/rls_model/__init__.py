from .arith import MICRO_ROTATIONS, OverflowMonitor, pack_element, package_micro_rotations, unpack_element
from .chain import COLUMNS, Chain
from .tile import (OP_DRAIN, OP_ENTRY, OP_FLUSH, OP_INIT, OP_LOAD, OP_UPDATE, Item, Tile, element_item,
                   entry_item)
from .weights import weight, weights
