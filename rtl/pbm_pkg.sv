package pbm_pkg;

  // buffer geometry
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int INDEX_BITS = 8;
  localparam int CELLS_PER_BANK = 256;
  localparam int PTR_BITS = BANK_BITS + INDEX_BITS;
  localparam int TOTAL_CELLS = BANKS * CELLS_PER_BANK;
  localparam int FREE_BITS = 12;

  // queues
  localparam int HOSTS = 8;
  localparam int HOST_BITS = 3;
  localparam int CLASSES = 4;
  localparam int CLASS_BITS = 2;
  localparam int QUEUES = HOSTS * CLASSES;
  localparam int QUEUE_BITS = HOST_BITS + CLASS_BITS;
  localparam int SUBLISTS = 5;
  localparam int SUBLIST_BITS = 3;

  // cell and descriptor words
  localparam int DATA_BITS = 512;
  localparam int LINK_BITS = 32;
  localparam int DESC_BITS = 64;
  localparam int BYTES_BITS = 7;
  localparam int LENGTH_BITS = 14;
  localparam int STAMP_BITS = 16;
  localparam int IN_USER_BITS = 12;
  localparam int EG_USER_BITS = 39;

  // admission
  localparam int MAX_PACKET_CELLS = 144;
  localparam int OFFER_RESERVE = 16;
  localparam int PACKET_RESERVE = MAX_PACKET_CELLS + OFFER_RESERVE;
  localparam int LOSSLESS_HEADROOM = 192;
  localparam int METER_WINDOW = 256;
  localparam int CREDIT_BITS = 8;

  // bank partition
  localparam int STAGE_DEPTH = 4;
  localparam int OFFER_SLOTS = 8;

  // control ring
  localparam int RING_BITS = 8;
  localparam int RING_NODES = 9;

endpackage
