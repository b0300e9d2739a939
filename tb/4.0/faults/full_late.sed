# the full flag rises one record late, at 1,025
s/(fifo_count == 11'd1023 && accept) || (fifo_count == 11'd1024 && !read)/(fifo_count == 11'd1024 \&\& accept) || (fifo_count == 11'd1025 \&\& !read)/
