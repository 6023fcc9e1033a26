  // PIVOT_FLOOR: WIDTH, READ-BACK AND THE TONE GUARD'S FLOOR
  task automatic check_pivot_floor();
  endtask
