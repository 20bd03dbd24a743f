// Program images for the testbench runs
package ifu_programs;
  import ifu_model::*;

  typedef struct packed {
    block_t block;
    bit [3:0] end_parcel;
    pc_t target;
    bit [1:0] kind;
  } plant_t;

  typedef struct packed {
    pc_t entry;
    pc_t setup;
    pc_t start;
    pc_t loop_end;
    int blocks;
    int count;
    pc_t skip_branch;
  } loop_info_t;

  class program_builder;
    ifu_program image;
    block_t high_block;

    // bundle shapes
    bit full_bundles;
    int ops_min;
    int ops_max;

    // weights of bundle kinds in generated traces
    int weight_none;
    int weight_never;
    int weight_taken;
    int weight_jump;
    int weight_call;
    int weight_alternate;

    // at most two branch blocks share a BTB set, so no entry is ever evicted
    bit limit_sets;
    int set_users[128];

    pc_t functions[$];
    plant_t plants[$];
    loop_info_t loops[$];

    function new(ifu_program image, block_t first_block);
      this.image = image;
      high_block = first_block;
      full_bundles = 0;
      ops_min = 1;
      ops_max = 8;
      weight_none = 30;
      weight_never = 10;
      weight_taken = 25;
      weight_jump = 15;
      weight_call = 10;
      weight_alternate = 10;
      limit_sets = 1;
      foreach (set_users[i])
        set_users[i] = 0;
    endfunction

    function void mark_branch(block_t block);
      if (!image.branch_block.exists(block))
        set_users[block[6:0]]++;
      image.branch_block[block] = 1;
    endfunction

    function void note_cursor();
      if (image.cursor[30:4] > high_block)
        high_block = image.cursor[30:4];
    endfunction

    // start of fresh code, past everything written so far
    function pc_t region(int parcel = -1);
      block_t block;
      block = high_block + 27'($urandom_range(2, 37));
      high_block = block + 27'd1;
      if (parcel < 0)
        parcel = $urandom_range(0, 11);
      image.cursor = {block, 4'(parcel)};
      return image.cursor;
    endfunction

    function void pick_size(output int ops, output int parcels);
      if (full_bundles) begin
        ops = 8;
        parcels = $urandom_range(8, 16);
      end else begin
        ops = $urandom_range(ops_min, ops_max);
        parcels = $urandom_range(ops, (3 * ops > 16) ? 16 : 3 * ops);
      end
    endfunction

    function bit can_end_taken(int parcels);
      pc_t last;
      last = image.cursor + pc_t'(parcels - 1);
      return !image.branch_block.exists(last[30:4]) && (!limit_sets || set_users[last[10:4]] < 2);
    endfunction

    function pc_t bundle(control_t kind, int pattern = PATTERN_ALWAYS, int ops = -1, int parcels = -1);
      pc_t pc;
      pc_t last;
      bit taken_kind;
      if (ops < 0)
        pick_size(ops, parcels);
      taken_kind = kind == CONTROL_JUMP || kind == CONTROL_CALL || kind == CONTROL_RETURN ||
                   (kind == CONTROL_COND && pattern != PATTERN_NEVER);
      if (taken_kind && !can_end_taken(parcels))
        return '1;
      pc = image.emit_bundle(ops, parcels, kind, '0, pattern);
      last = image.cursor - pc_t'(1);
      if (taken_kind)
        mark_branch(last[30:4]);
      note_cursor();
      return pc;
    endfunction

    // a bundle of the kind asked for where the block allows it, else a plain one
    function pc_t bundle_or_plain(control_t kind, int pattern, output bit placed);
      int ops;
      int parcels;
      pc_t pc;
      pick_size(ops, parcels);
      pc = bundle(kind, pattern, ops, parcels);
      placed = pc != '1;
      if (!placed)
        pc = bundle(CONTROL_NONE, PATTERN_ALWAYS, ops, parcels);
      return pc;
    endfunction

    // a jump that is sure to be placed
    function pc_t closing_jump(pc_t target);
      pc_t pc;
      int guard;
      pc = '1;
      guard = 0;
      while (pc == '1 && guard < 400) begin
        int ops;
        int parcels;
        pick_size(ops, parcels);
        pc = bundle(CONTROL_JUMP, PATTERN_ALWAYS, ops, parcels);
        if (pc == '1)
          void'(bundle(CONTROL_NONE, PATTERN_ALWAYS, 1, 1));
        guard++;
      end
      if (pc == '1)
        $fatal(1, "closing jump could not be placed");
      image.set_target(pc, target);
      return pc;
    endfunction

    // a function body of a few bundles ending in a return
    function pc_t make_function(int depth);
      pc_t entry;
      int length;
      bit placed;
      pc_t pc;
      entry = region();
      length = $urandom_range(1, 3);
      for (int i = 0; i < length; i++) begin
        if (depth > 0 && functions.size() > 0 && $urandom_range(99) < 40) begin
          pc = bundle_or_plain(CONTROL_CALL, PATTERN_ALWAYS, placed);
          if (placed)
            image.set_target(pc, functions[$urandom_range(functions.size() - 1)]);
        end else begin
          void'(bundle(($urandom_range(99) < 30) ? CONTROL_COND : CONTROL_NONE, PATTERN_NEVER));
        end
      end
      placed = 0;
      while (!placed)
        pc = bundle_or_plain(CONTROL_RETURN, PATTERN_ALWAYS, placed);
      return entry;
    endfunction

    function void make_functions(int count);
      for (int i = 0; i < count; i++)
        functions.push_back(make_function(i < count / 2 ? 0 : 1));
    endfunction

    // a call whose last parcel is even, so that its return address has pc[1] set
    function pc_t odd_return_call(pc_t target);
      pc_t pc;
      pc = '1;
      while (pc == '1) begin
        int ops;
        int parcels;
        ops = $urandom_range(1, 4);
        parcels = $urandom_range(ops, 2 * ops);
        if ((image.cursor[0] ^ parcels[0]) == 1'b0)
          parcels = (parcels < 3 * ops) ? parcels + 1 : parcels - 1;
        pc = bundle(CONTROL_CALL, PATTERN_ALWAYS, ops, parcels);
        if (pc == '1)
          void'(bundle(CONTROL_NONE, PATTERN_ALWAYS, 1, 1));
      end
      image.set_target(pc, target);
      return pc;
    endfunction

    // Functions nested depth deep, each calling the next, so that one pass
    // through the chain fills every return-stack entry and returns through it
    function pc_t call_chain(int depth);
      pc_t entries[$];
      pc_t calls[$];
      bit placed;
      for (int level = 0; level < depth; level++) begin
        entries.push_back(region());
        void'(bundle(CONTROL_NONE));
        if (level < depth - 1)
          calls.push_back(odd_return_call('0));
        if ($urandom_range(1))
          void'(bundle(CONTROL_NONE));
        placed = 0;
        while (!placed)
          void'(bundle_or_plain(CONTROL_RETURN, PATTERN_ALWAYS, placed));
      end
      foreach (calls[i])
        image.set_target(calls[i], entries[i+1]);
      return entries[0];
    endfunction

    // a call to callee, then a jump back to the call
    function pc_t caller(pc_t callee);
      pc_t start;
      pc_t pc;
      bit placed;
      start = region();
      placed = 0;
      while (!placed)
        pc = bundle_or_plain(CONTROL_CALL, PATTERN_ALWAYS, placed);
      image.set_target(pc, callee);
      void'(closing_jump(start));
      return start;
    endfunction

    // One bundle of the given op lengths, slots from a shuffled order; the end
    // bit goes on the op numbered last, or on none when last is negative
    function void emit_shape(int lengths[$], int last);
      int slots[8];
      for (int i = 0; i < 8; i++)
        slots[i] = i;
      for (int i = 7; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(i);
        swap = slots[i];
        slots[i] = slots[j];
        slots[j] = swap;
      end
      foreach (lengths[i])
        image.emit_op(lengths[i] - 1, i == last, slots[i % 8], $urandom_range(1023));
    endfunction

    // Two ops spanning first parcels, then one or two spanning second
    // parcels. The end bit goes on the last of these, or with run_on on the
    // last of a few more ops, so that the bundle goes past them.
    function void emit_pairs(int first, int second, bit run_on);
      int lengths[$];
      int split;
      split = $urandom_range((first > 4) ? first - 3 : 1, (first > 3) ? 3 : first - 1);
      lengths.push_back(split);
      lengths.push_back(first - split);
      if (second == 1 || (second <= 3 && $urandom_range(1))) begin
        lengths.push_back(second);
      end else begin
        split = $urandom_range((second > 4) ? second - 3 : 1, (second > 3) ? 3 : second - 1);
        lengths.push_back(split);
        lengths.push_back(second - split);
      end
      if (run_on)
        for (int k = $urandom_range(1, 4); k > 0; k--)
          lengths.push_back($urandom_range(1, 3));
      emit_shape(lengths, lengths.size() - 1);
    endfunction

    // pad with one plain bundle up to parcel
    function void pad_to(int parcel);
      int gap;
      gap = (parcel - int'(image.cursor[3:0]) + 16) % 16;
      if (gap > 0)
        void'(image.emit_bundle($urandom_range((gap + 2) / 3, (gap > 8) ? 8 : gap), gap));
    endfunction

    // A trace of bundles of every shape: one to eight ops of mixed lengths,
    // runs of more than eight ops or 16 parcels without an end bit, and jumps
    // that cut them and land on any parcel of a block
    function pc_t shapes(int bundles, pc_t close_target = '0);
      pc_t start;
      start = region($urandom_range(0, 15));

      // every pair of two-op steps from every parcel
      for (int parcel = 0; parcel < 16; parcel++)
        for (int first = 2; first <= 6; first++)
          for (int second = 1; second <= 6; second++)
            for (int run_on = 0; run_on < 2; run_on++) begin
              pad_to(parcel);
              emit_pairs(first, second, run_on);
            end
      note_cursor();

      for (int i = 0; i < bundles; i++) begin
        int pick;
        int lengths[$];
        int total;
        pick = $urandom_range(99);
        lengths.delete();
        if (pick < 12) begin
          bit placed;
          pc_t pc;
          pc = bundle_or_plain(($urandom_range(1)) ? CONTROL_JUMP : CONTROL_COND, PATTERN_ALWAYS, placed);
          if (placed)
            image.set_target(pc, region($urandom_range(0, 15)));
          continue;
        end
        // a late start half the time
        pad_to(($urandom_range(1)) ? $urandom_range(11, 15) : $urandom_range(0, 15));
        if (pick < 50) begin
          // legal, up to 16 parcels
          int ops;
          ops = $urandom_range(1, 8);
          total = 0;
          for (int k = 0; k < ops; k++) begin
            lengths.push_back($urandom_range(1, 3));
            total += lengths[k];
          end
          while (total > 16) begin
            int k;
            k = $urandom_range(ops - 1);
            if (lengths[k] > 1) begin
              lengths[k]--;
              total--;
            end
          end
          emit_shape(lengths, ops - 1);
        end else begin
          // five to twelve ops of a mix of lengths, most of them too long
          int ops;
          int weight_two;
          int weight_three;
          ops = $urandom_range(6, 12);
          case ($urandom_range(3))
            0: begin
              weight_two = 0;
              weight_three = 100;
            end
            1: begin
              weight_two = 100;
              weight_three = 0;
            end
            default: begin
              weight_two = $urandom_range(0, 50);
              weight_three = $urandom_range(0, 50);
            end
          endcase
          for (int k = 0; k < ops; k++) begin
            int roll;
            roll = $urandom_range(99);
            lengths.push_back((roll < weight_three) ? 3 : (roll < weight_two + weight_three) ? 2 : 1);
          end
          // with no end bit the rest joins a one-parcel bundle, so that the
          // next jump still starts a bundle of its own
          if ($urandom_range(3) == 0) begin
            emit_shape(lengths, -1);
            void'(image.emit_bundle(1, 1));
          end else begin
            emit_shape(lengths, ops - 1);
          end
        end
        note_cursor();
      end
      void'(closing_jump(close_target == '0 ? start : close_target));
      return start;
    endfunction

    // A trace of bundles with branches, calls and returns. The last bundle
    // jumps to close_target, or to the start when that is zero.
    function pc_t branchy(int bundles, pc_t close_target = '0);
      pc_t start;
      int total;
      start = region();
      total = weight_none + weight_never + weight_taken + weight_jump + weight_call + weight_alternate;
      for (int i = 0; i < bundles; i++) begin
        int pick;
        bit placed;
        pc_t pc;
        pick = $urandom_range(total - 1);
        if (pick < weight_none) begin
          void'(bundle(CONTROL_NONE));
        end else if (pick < weight_none + weight_never) begin
          void'(bundle(CONTROL_COND, PATTERN_NEVER));
        end else if (pick < weight_none + weight_never + weight_taken) begin
          pc = bundle_or_plain(CONTROL_COND, PATTERN_ALWAYS, placed);
          if (placed)
            image.set_target(pc, region());
        end else if (pick < weight_none + weight_never + weight_taken + weight_jump) begin
          pc = bundle_or_plain(CONTROL_JUMP, PATTERN_ALWAYS, placed);
          if (placed)
            image.set_target(pc, region());
        end else if (pick < total - weight_alternate) begin
          if (functions.size() > 0) begin
            pc = bundle_or_plain(CONTROL_CALL, PATTERN_ALWAYS, placed);
            if (placed)
              image.set_target(pc, functions[$urandom_range(functions.size() - 1)]);
          end else begin
            void'(bundle(CONTROL_NONE));
          end
        end else begin
          // a forward branch over one or two bundles, taken by a pattern
          int pattern;
          pattern = ($urandom_range(1)) ? PATTERN_ALTERNATE : PATTERN_THIRD;
          pc = bundle_or_plain(CONTROL_COND, pattern, placed);
          if (placed) begin
            int skipped;
            skipped = $urandom_range(1, 2);
            for (int k = 0; k < skipped; k++)
              void'(bundle(CONTROL_NONE));
            image.set_target(pc, image.cursor);
          end
        end
      end
      void'(closing_jump(close_target == '0 ? start : close_target));
      return start;
    endfunction

    // Sixteen calls in a row, each predicted from a planted entry, so that
    // every return-stack entry holds a known address before the program runs
    function pc_t prologue(pc_t main);
      pc_t first;
      pc_t calls[$];
      for (int i = 0; i < 16; i++) begin
        pc_t entry;
        pc_t pc;
        pc = '1;
        while (pc == '1) begin
          entry = region(0);
          pc = bundle(CONTROL_CALL);
        end
        if (i == 0)
          first = entry;
        else
          image.set_target(calls[i-1], entry);
        calls.push_back(pc);
      end
      image.set_target(calls[15], main);
      foreach (calls[i]) begin
        decoded_t d;
        pc_t last;
        d = image.decode_at(calls[i]);
        last = calls[i] + pc_t'(d.length - 1);
        plants.push_back('{block: last[30:4], end_parcel: last[3:0], target: image.control[calls[i]].target,
                           kind: 2'd2});
      end
      return first;
    endfunction

    // Straight code of 16-parcel bundles that each cross a block boundary
    function pc_t straight(int bundles, pc_t close_target = '0);
      pc_t start;
      start = region(8);
      for (int i = 0; i < bundles; i++)
        void'(image.emit_bundle($urandom_range(6, 8), 16));
      note_cursor();
      void'(closing_jump(close_target == '0 ? start : close_target));
      return start;
    endfunction

    // A loop of blocks blocks: a setup bundle, the body, and plain code after
    // it. With skip, the first body block holds a branch over the second
    // block that is taken on the first pass only; its BTB entry is planted.
    function loop_info_t loop(int blocks, int count, bit skip = 0);
      loop_info_t info;
      pc_t setup;
      pc_t start;
      block_t end_block;
      pc_t last;
      control_info_t control;

      info.entry = region($urandom_range(0, 3));
      void'(bundle(CONTROL_NONE, PATTERN_ALWAYS, 1, $urandom_range(1, 3)));
      setup = image.cursor;
      void'(image.emit_bundle($urandom_range(1, 2), $urandom_range(2, 3)));
      start = image.cursor;
      end_block = start[30:4] + 27'(blocks - 1);
      info.skip_branch = '0;

      if (skip) begin
        pc_t branch;
        branch = image.emit_bundle($urandom_range(1, 3), $urandom_range(3, 5), CONTROL_COND, '0, PATTERN_FIRST);
        last = image.cursor - pc_t'(1);
        mark_branch(last[30:4]);
        while (image.cursor[30:4] < start[30:4] + 27'd2)
          void'(image.emit_bundle($urandom_range(1, 4), $urandom_range(4, 8)));
        image.set_target(branch, image.cursor);
        plants.push_back('{block: last[30:4], end_parcel: last[3:0], target: image.cursor, kind: 2'd1});
        info.skip_branch = branch;
      end

      // body up to the end block, then one bundle that ends inside it
      while (image.cursor[30:4] < end_block) begin
        int ops;
        int parcels;
        ops = $urandom_range(1, 8);
        parcels = $urandom_range(ops, (3 * ops > 16) ? 16 : 3 * ops);
        void'(image.emit_bundle(ops, parcels));
      end
      if (image.cursor[30:4] > end_block)
        $fatal(1, "loop body ran past its end block");
      begin
        int room;
        int ops;
        int parcels;
        room = 16 - image.cursor[3:0];
        parcels = $urandom_range(1, room > 6 ? 6 : room);
        ops = $urandom_range((parcels + 2) / 3, parcels > 8 ? 8 : parcels);
        void'(image.emit_bundle(ops, parcels));
      end
      last = image.cursor - pc_t'(1);

      control = '{kind: CONTROL_LOOP, target: start, pattern: 0, loop_start: start, loop_end: last,
                  loop_count: count};
      image.control[setup] = control;

      // plain code into the next block
      while (image.cursor[30:4] == last[30:4])
        void'(image.emit_bundle($urandom_range(1, 4), $urandom_range(4, 8)));
      void'(image.emit_bundle(2, 4));
      note_cursor();

      info.setup = setup;
      info.start = start;
      info.loop_end = last;
      info.blocks = blocks;
      info.count = count;
      loops.push_back(info);
      return info;
    endfunction

    // Loops one after the other; the code after the last one jumps to close_target
    function pc_t loop_sequence(int blocks[$], int counts[$], bit skips[$], pc_t close_target = '0);
      pc_t start;
      pc_t jump;
      for (int i = 0; i < blocks.size(); i++) begin
        loop_info_t info;
        if (i > 0)
          jump = closing_jump('0);
        info = loop(blocks[i], counts[i], skips[i]);
        if (i == 0)
          start = info.entry;
        else
          image.set_target(jump, info.entry);
      end
      void'(closing_jump(close_target == '0 ? start : close_target));
      return start;
    endfunction
  endclass

endpackage
